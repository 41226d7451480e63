Placement of the committed design (run 5)
=========================================

``make place`` from a clean build folder on commit 7efec68, 8 threads:
synthesis, floorplan, grid, global placement, scan stitching and detailed
placement with repair, in about 16 minutes. Timing is at the slow corner
with the flow SDC, 5% OCV, 30 ps setup uncertainty and ideal clocks.

.. image:: place.png

::

    worst slack max -6.83
    tns max -10.80
    Design area 25075 um^2 54% utilization.
    Cells by Vt: RVT 21185, LVT 53068, SLVT 0 (SLVT 0.0%, at most 35%)

Only two endpoints fail, both in the token shift's mix multiply
(``mix_3`` to ``partial_high_4``), which runs through 25 cells in one
stage::

    u_token_shift.partial_high_4[0][59]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1049.96 1056.79 -6.83 (VIOLATED)
    u_token_shift.partial_high_4[0][57]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1050.13 1054.10 -3.97 (VIOLATED)
    u_token_shift.partial_low_4[0][56]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1041.04 1039.15  1.90 (MET)

That meets the trial target (WNS no worse than -56 ps). Compared with run 4
the only change is the functional budget of ``scan_group``, which took the
worst slack from -71 ps to the token shift's -7 ps.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - macros
     - 13
     - 15,447
   * - flip-flops (scan and plain)
     - 9,258
     - 3,375
   * - logic
     - 47,827
     - 5,412
   * - inverters
     - 5,261
     - 232
   * - repair buffers
     - 3,141
     - 349
   * - taps
     - 8,601
     - 251
   * - all
     - 74,266
     - 25,075

That is 65,652 cells besides taps and macros. The checks of the flow pass
in all three SDCs (every one of the 9,287 clock pins has a rising edge, no
unconstrained endpoint, every constraint matches, macros legal, supplies
connected). The floorplan check reports 53.4% utilization and a 1.500
aspect ratio, with the scan group balance of 4.0 as a listed miss. Not run
on this database: the clock tree, routing and everything after them.
