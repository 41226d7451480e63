Run 6: routing, ECO and the first full sign-off
===============================================

Run 6 is the first run of the committed flow to GDS: the RTL with the
rebalanced scan groups (commit 29c5054) and the clock-tree stage of commit
e8c386b, built by ``make`` on 8 threads. It is the run that the README's
figures come from.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis to detailed placement
     - 18 min (6 threads, with a routing run beside it)
     - 62,583 cells synthesized, setup -38.8 ps at placement with ideal clocks
   * - clock tree
     - 7 min (4 threads)
     - setup +0.5 ps, hold +6.7 ps, insertion 341.2 ps, skew 72.2 ps
   * - global route and repair
     - 20 min
     - no overflow (13.2% of the tracks, M2 26.4%, M3 22.9%), setup +0.1 ps, hold +10.0 ps
   * - detailed route
     - 80 min, 25.0 GB at most
     - 16,830 violations after the first pass, 1,807 after the second, 0 after the sixth
   * - extraction (flow's own)
     - 2 min
     - setup +26.1 ps, hold -1.2 ps, 6 pins over the 320 ps slew limit

Most first-pass violations were on M2 (end-of-line keep-out 5,529,
shorts 1,346), where global routing had put 26% of the track demand against
3% on M5. A heavier layer adjustment on M2 and M3 should move wires up and
shorten detailed routing; it has not been tried.

First full sign-off (run A) and what it found
---------------------------------------------

``signoff run`` on run 6's routed database (before the ECO stage existed)
passed lock, size, design, bench, coverage, placement, macros, grid,
routing, antenna, LVS, parasitics, corners, sdc and constrained. It found
these faults:

- **Input memories clocked behind a unit clock gate.** ``gatesim`` failed
  every run on the final netlist (the synthesized netlist passed all eleven
  from all four starts), for example::

      cycle 3669: layer 0 token 0 (sequence 0) output beat 0 (channels 0 to 3):
        got be8ec07fbc0041b5, expected 00003d50bf6240ca

  ``equiv`` named the cause: the clock pins of the three input memories
  differ from the synthesized netlist. The clock-tree stage hangs each
  macro clock pin on the net two buffers above its nearest register of the
  same group, and for the input memories that register sat behind the token
  shift's unit clock gate. Their clock then stopped whenever the token shift
  idled, and the projection read stale words. The tree stage now takes only
  registers whose clock comes through buffers alone from the macro's own
  clock net, and the new ECO stage moves any macro clock found behind a
  unit gate up to the net in front of that gate. The ECO stage moved
  exactly these three pins.
- **scan_en buffer chain.** The constraint bound of 1 ns on ``scan_en``
  (the specification's longest allowed maximum delay) is missed by 970 ps.
  ``repair_design`` buffered the 9,300 loads of ``scan_en`` as a chain of
  twenty BUFx16 and BUFx24 cells, 1.97 ns from the port to the last one.
  The flow's SDC declares ``scan_en`` to the scan enables a false path, so
  no timing repair ever saw the chain. This stays open: the fix is a
  planned buffer tree for ``scan_en`` before placement repair, and a bound
  instead of the false path in the flow's SDC.
- **Rotation counter far from the port registers' mean.** ``clocks``
  found the two counter flops, which drive ``scan_group``, 224 ps before
  the mean clock arrival of the port registers (limit 55.6 ps). They hang
  on the clock port ahead of the tree by design. The ECO stage now adds
  delay cells in front of them (nine cells, 248 ps against a mean of
  271 ps, checked on the routed database without routing), but run 6's
  ECO round ran before that step was written.
- **Stream port hold in shift.** 400 hold misses in ``shift``, all from
  stream ports, because ``shift.sdc`` gave the streams their budgets
  against ``clk``, whose only registers in shift are the counter flops at
  the port, while the registers behind the ports run on the group clocks
  300 ps later. The streams are now constrained against the group clock
  of the registers behind each port.
- **Exception comments.** Six exceptions in ``shift.sdc`` had no comment
  right above or after them. Each now has one.
- **Unread inputs.** 27 bits of ``reg_wdata`` have no load, because no
  register field uses them. They are listed under ``[[allow]]``.
- **Slew.** Six pins at 329 ps against the 320 ps limit, repaired in the
  ECO stage.
- **rtl.** 66 registers of the reciprocal unit and 45 unpartnered ones
  differ from the RTL by name matching, while ``equiv`` proves the final
  netlist equal to the synthesized one and the bench passes on the
  synthesized netlist from every start. Synthesis appears to have merged
  the reciprocal's ``lead``, ``index`` and ``shift_2`` registers under one
  name. This is open.

Routed figures of run 6
-----------------------

Worst register path at SS in ``func`` (signoff run A, extracted
parasitics), 26.1 ps to spare; the multiply of the token shift's mix, the
tightest path of the design since the first placement::

    Startpoint: u_token_shift.mix_3[0][9]$_DFF_P_
    Endpoint: u_token_shift.partial_high_4[0][29]$_DFF_P_
                                            0.0261   slack (MET)

Worst hold at FF in ``func`` is a high weight bank's address, 0.5 ps::

    Startpoint: u_weight_buffer.bank_addr_hi[0][2]$_DFFE_PP_
    Endpoint: u_weight_buffer.banks[0].u_bank_hi.u_macro
                                            0.0005   slack (MET)

These are the high banks whose clocks the skew step delayed past their
registers (record "Clock tree insertion and skew").

The project's checks on the routed database, with the routing stage's own
extraction (``scripts/clock_report.tcl`` with ``CHECK_SPEF``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Max insertion (ps)
     - Min (ps)
     - Skew (ps)
   * - func, slow
     - 311.8
     - 235.8
     - 76.0
   * - func, fast
     - 181.9
     - 131.1
     - 50.8
   * - shift, slow (scan_clk0 to 3)
     - 297.6, 290.3, 295.4, 311.8
     -
     - 61.8, 51.0, 56.5, 36.9
   * - shift, fast (scan_clk0 to 3)
     - 176.9, 168.4, 181.9, 171.0
     -
     - 43.7, 37.3, 45.1, 21.9

Routed wires are faster than the M5 estimate of the tree stage (341.2 ps
there). Hold buffers are 3.01% of the cell area (4,015 buffers, 292.7 um2
of 9,731.3 um2), the SLVT share is 1.2% of 70,131 cells, utilization is
54.4% and the scan groups hold 1.22 times as many flops at most as at
least (``scripts/hold_buffers.tcl``, ``scripts/check_floorplan.tcl`` on
the final database). The scan shift simulation passes on all 16 chains of
the final netlist (``scripts/scan_shift.sh``; it needed models for the
SLVT cells and the fill, which it now writes).

Global routing used 13.2% of the tracks: M2 26.4%, M3 22.9%, M4 11.2%,
M5 2.9%, M6 13.0%, M7 0.04%, with no overflow on any layer. No congestion
picture was made. OpenROAD's heat maps (routing congestion and the RUDY
estimate) stay empty in a batch session (GUI-0066), so the per-layer
table above stands in for the map. No IR map exists either, because run A
could not measure power.

ECO stage on run 6
------------------

``flow/eco.tcl`` (as committed in 913b6c2, before the rotation-counter
step) ran on run 6's routed database with its extraction. It moved the
three input memories' clock chains from below the token shift's unit gate
to the net in front of it, repaired one slew violation (two buffers) and
19 hold endpoints, and found no setup violation. 64 nets lost their wires
and were routed again, but the detailed router still swept the whole block:
313 violations after its first pass, 0 after the fifth, 74 minutes in all.
The session then ended with a segmentation fault, after it had written the
database, the SPEF and the timing reports, so ``make eco`` reports a
failure on this run.

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - Before the ECO
     - After
   * - setup WNS (ps)
     - +26.1
     - +22.7
   * - hold WNS (ps)
     - -1.2
     - -12.6
   * - hold TNS (ps)
     - -1.2
     - -1,761.9

The new hold misses are at the input memories' write-data pins, for
example::

    u_token_shift.memories[0].u_input.u_macro/wd_in[77] (fakeram_256x128)  231.44  218.84  -12.60 (VIOLATED)

Moving the memories' clocks changed their arrival, but the moved pins had
no parasitics in the loaded SPEF, so the hold repair that followed saw the
old timing and left them. The ECO stage needs the moved clock nets
estimated before its repair, or a second hold round on the new extraction.

Power and IR drop after the ECO round
-------------------------------------

``signoff run --only power,ir`` in both workloads on the ECO database, with
the feed points of ``signoff/wkv_engine.bumps.toml`` (nine points along
each bump's pad on its rail's M9 strap) and the SRAM power of each
workload:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - of it macros (mW)
     - VDD drop
     - VSS drop
     - At 1.25 x 81.9 mW
   * - functional (``test=workload``, 94 to 47,962 ns)
     - 81.9
     - 58.1
     - 3.10%
     - 4.85%
     - 6.06%
   * - shift (``test=scan``, 4,400 edges at 2.5 ns)
     - 13.0
     - 6.6
     - 0.44%
     - 0.70%
     - 5.56%

Both workloads now pass on the final netlist, which shows the ECO round's
macro clock fix in simulation. The worst drop sits at the results memory
(147, 163 um) near the north edge. Three things weigh on the figure and
are open: the VSS array has 15 bumps against VDD's 24, because both
arrays start from the die's centre and the VSS offset of 25 um in both
directions leaves a row and a column off the die; the kit's fakeram
Liberty already gives the macros 40.7 mW of their own, to which the
specification's 17.4 mW is added, so the macro power is counted about
twice; and the M9 straps are 1.6 um wide. The last ``scripts/ir_scaled.tcl``
run gives::

    Mode     Power mW     Drop %   At 1.25x %
    func        81.89      4.848        6.060
    shift       12.97      0.705        5.564
