Release 1.0: both revisions from one clean checkout
===================================================

Release 1.0 rests on this run. It is ``make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`` at
commit 1f15fa6, in a fresh clone of main whose build folder started empty, so every stage from
synthesis to both revisions' GDS, sign-off runs, own checks and views was built in one go. The
flow is that of ``ninth-route``. Its base stages had not changed since fde53b3, and with the thread
count fixed at 8 they came out the same: 45,178 synthesized cells, 4,960,713 um of first global
route with the same 104 overflows, and the figures below.

Sign-off
--------

The run ended with ``make signoff: every check passed``. The sign-off command's last lines::

   SIGNOFF PASS sqm_array-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... power_mw=149.74 period_ns=12.218 setup_slack_ns=0.12764 hold_slack_ns=0.046687 ...
   SIGNOFF PASS sqm_array-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... power_mw=153.23 period_ns=12.218 setup_slack_ns=0.12729 hold_slack_ns=0.04685 ... cells_added_or_resized=23

The eco revision's equiv check, against the synthesis of the patched RTL, passed within that run.
The project's own checks in the same run:

* ``make scan-shift``: 8 chains of 1,507 and 1,508 flops (12,063) on the base netlist, and 1,507
  to 1,511 (12,067) on the eco netlist, every bit shifted through.
* ``make four-state``: no control output unknown in 512 clocks after reset.
* ``make clock-insertion``: at ss 2.960 to 3.514 ns, skew 0.555 ns, clock slew 0.633 ns (base), and
  2.960 to 3.516 ns, skew 0.556 ns, 12,087 sinks (eco); every corner and mode passes.
* The floorplan check on the routed base, and ``check-frozen-grid`` (10 macros in place, 34,981 VPWR
  and 35,546 VGND met4 shapes equal between the revisions).
* ``make views`` and ``make views-eco`` wrote both revisions' views.

Static IR drop was 0.42% (7.6 mV on VPWR) for the base and 0.43% (7.8 mV) for the eco revision.
Every figure equals that of ``ninth-route`` and its eco rebuild, and ``runs/signoff.csv`` came out
unchanged.

``signoff run --release`` then ran on both databases of this run from the project checkout, where
the lock is compared::

   SIGNOFF PASS sqm_array-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sqm_array-eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks found the figures equal to those in ``runs/signoff.csv``.

Two notes from these runs. First, the eco revision's ``design.json``, which ``make eco-rtl``
writes, names the patched RTL as ``build/eco/rtl/...``, relative to the checkout, so ``-D build=``
does not redirect it. A first eco release run from the project checkout read that checkout's own
``build/eco/rtl``, which predated commit 696f05c (the lag accumulators' carry select), and was
stopped once this was seen. ``make eco-rtl`` was run in the checkout, the copy then equalled the
clone's file for file, and the run above followed. The eco release run of ``ninth-route`` and a
repeat of it on the ninth route's eco database read the same stale copy, so neither counts.
Second, sign-off's rtl check passes in both revisions with one of 36,867 compare points (36,847
in the eco revision), u_epoch_unit.tree_carry[0], judged on 20,000 random cycles rather than
proved.

Global-route overflow
---------------------

The first global route's 104 overflows (review row 8) were traced on the ninth route's tree
database with the global-route stage's own settings and 3 threads, reading each gcell's capacity
and usage per layer from the database after the route. Of the 99 gcells over capacity, 39 are on
met2 in the gcell rows that the macros' top edges cross (y = 469.2 and 1,035.0 um for banks 0 and
1 and the results macro, two each at the state macro and bank 3), and each holds one macro pin's
net (din_pin_15, u_result_memory/write_data[10] and the like). Every macro's top edge stands
1.27 um above a gcell boundary, since the gcells are 6.9 um squares from the die's origin, and the
pins on that edge then lose their way out by one track.

Trials, each one global route of that database with one change:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Remark
   * - none
     - 104 (met1 6, met2 43, met3 42, met4 13)
     - as in the flow
   * - ``global_route -grid_origin`` at 1.27 and -2.2 um
     - 104 and 104
     - the log reports the new origin but the result is identical, so in this build the option
       does not move the grid, and the 106 of the ninth route's trials did not come from it
   * - every macro 0.47 um lower (top edge 0.8 um above a boundary)
     - 118 (met2 75)
     - the pin rows overflow as before
   * - every macro 1.27 um lower (top edge on a boundary)
     - 55 (met3 27, met4 28)
     - none left at a macro edge
   * - every macro 5.63 um higher (top edge on the next boundary)
     - 74 (met3 36, met4 38)
     - none left at a macro edge

The macros were moved in these trials without placing the cells again. A full trial of the same
change (``snap_top`` in ``flow/floorplan.tcl`` without the 1.27 um offset, every macro 1.27 um
lower), built through global route in a scratch clone with 4 threads, gave 65 overflows (met1 6,
met2 2, met3 45, met4 12) against 104, with setup +0.195 ns and hold +0.055 ns after the stage's
repair. Every one of its 31 congested gcell edges lies at the west mouth of the two shared channels
between banks 0 and 1 and banks 1 and 2 (x = 1,704 to 1,760 um), where the crossbar's wires enter
the bank logic. The change was not made for release 1.0, because it moves the macros that both
revisions were signed off with. It is the next floorplan step, with the channel mouths after it.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Eco
   * - Setup at ss, hold at ff (sign-off)
     - +0.128, +0.047 ns
     - +0.127, +0.047 ns
   * - Slew, capacitance, fanout
     - no miss
     - no miss
   * - Clock at ss, func and shift
     - 2.960 to 3.514 ns, skew 0.555 ns
     - 2.960 to 3.516 ns, skew 0.556 ns
   * - IR drop, power (tt, workload)
     - 0.42%, 149.7 mW
     - 0.43%, 153.2 mW
   * - Synthesized cells, placed cells
     - 45,178, 57,613
     - 45,157 (patched RTL), 23 cells added or resized
   * - First global route overflow
     - 104
     - incremental routes only
   * - DRC, LVS
     - 0, pass
     - 0, pass
