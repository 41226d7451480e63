# SRAM power in shift: every macro idle, 0.05 mW each
[power]
macro_mw.fakeram_256x128 = 0.05
macro_mw.fakeram7_64x256 = 0.05
macro_mw.fakeregfile_128x64 = 0.05
macro_mw.fakeregfile_64x64 = 0.05
