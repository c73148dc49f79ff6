Design review
=============

Before the RTL was written the plan of sqm_array was reviewed by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. A second reading of the plan added cases 9 to
13, the review of the spare cells and the metal-only eco revision added cases 14 to 24, the review of the held ECO route and its trial added cases 25 to 31, the spare antenna diodes added case 32, and the eco layout of run rel14a case 33. Each row gives the failing case, its severity, the fix, and the test or run that covers it. A
row stays open until that test or run passes; the status column says where each stands at the commit
that last changed this file.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A slot started with random code phase and generator state (a zero generator never leaves
       zero), and its enable was an SRAM bit, so about half the slots came up enabled after reset
     - high
     - Slot enables are core flops cleared by reset. Host start words (code phase, chip count, G1,
       G2, code rate); at the first epoch change after an enable the lane loads them and clears the
       history, the epoch unit rebuilds the loop state, and the first results are partial
     - bench run ``slot_start``; gate-level runs from random states (no result before a slot is
       enabled)
     - passes: bench run; on ``ninth-route`` (RTL b849889), gatesim of its whole sign-off run of
       both revisions (the bench on the synthesized and final netlists from random starts) and
       ``make four-state`` (no control output unknown after reset) (README, ``runs/ninth-route.rst``)
   * - 2
     - A lane's prefetch of a state word on the edge where a host write to it is latched gets an
       undefined read (about one host write in 320, and the epoch unit's loop writes at a fixed phase)
     - high
     - ``state_memory`` and ``result_memory`` compare the latched read and write addresses and
       forward the write data
     - bench run ``aiding`` (back-to-back rewrites over many segments land in every clock of the
       window, results against the model); RTL assertion in ``state_memory``
     - passes: bench run, with the assertion; also in gatesim on ``ninth-route``'s netlists
   * - 3
     - A core reset after the core has acknowledged a read clears the acknowledge and the read data,
       so the register side completes with zero data; a register-port reset during a write clears
       the held address and data while the core still sees the request
     - high
     - The crossing's holding registers have no reset; the interface document states the outcome for
       every phase of the handshake
     - bench runs ``reg_reset`` and ``core_reset_sweep`` (each reset alone at every offset of a read
       and a write, then an access in the first cycle after the reset)
     - passes: bench runs; also in gatesim on ``ninth-route``'s netlists
   * - 4
     - A slot reprogrammed mid-epoch files one satellite's fit under another's PRN and mixes both in
       one buffer
     - medium
     - Enables take effect only at epoch changes; PRN and start words can be written only while the
       slot is idle (not enabled, not in the current or the closed epoch); records carry PRN, epoch
       and partial flag
     - bench run ``reprogram``
     - passes: bench run; also in gatesim on ``ninth-route``'s netlists
   * - 5
     - A core reset while a results half is written leaves a torn half that reads as complete; an
       asynchronous clear near a clock edge could disturb an SRAM write
     - medium
     - A valid bit per half, cleared by reset; the epoch number in every record; macro selects from
       flops with a synchronous reset
     - bench run ``core_reset`` (reset during a results write and during a context write-back; no
       half valid afterwards, host words unchanged)
     - passes: bench run; also in gatesim on ``ninth-route``'s netlists
   * - 6
     - Without a strobe the bank sums of a strong signal wrap after about 1.17 s
     - medium
     - An epoch closes on its own after 512 segments, flagged as a timeout
     - bench run ``timeout``
     - passes: bench run; also in gatesim on ``ninth-route``'s netlists
   * - 7
     - A clock trunk from the southwest pin to the middle of the bank array brings the clock back to
       lane 0 over 4.6 mm: 4.5 to 4.7 ns of insertion at ss against the 3.8 ns limit
     - high
     - The tree is rooted at the pin (an inverter beside it) and built by the flow's own script with
       the same depth to every sink: four inverter levels for distance, then a gate, the clock mux
       or a group buffer, then a leaf; no clock gates on the bank branches; subtrees balanced with
       delay cells. The planned straight trunk with taps was not built, since the stock builder and
       a first buffer-only tree showed that levels and gate loads, not the trunk's route, set the
       insertion (``runs/clock-tree.rst``)
     - ``make clock-insertion`` on the routed layout at every corner and mode, flops and all 20
       macro clock pins
     - passes: on ``ninth-route``, extracted, func and shift pass at every corner in both
       revisions (base ss 2.960 to 3.514 ns of insertion, 0.555 ns of skew, 0.633 ns of clock
       slew), with the clock mux fed from the trunk and balanced with the other sinks
       (``make clock-insertion``; ``runs/eighth-route.rst``, ``runs/ninth-route.rst``)
   * - 8
     - Four rows of macros with 100 um channels need 2,166 um against a 2,163 um core, and two
       columns need 1,666 um against a 1,622 um eastern half
     - medium
     - Channels sized by content (35 um outer, 135 um shared, 80 to 90 um side), about
       1,666 x 2,141 um for the array, lane region about 1,000 um wide
     - global route of the full design on that floorplan with no overflow
     - passes: the first global route of ``release-1.1`` has no overflow on any layer (met1 to
       met4 at 23.6, 19.9, 19.4 and 8.2% of capacity). Two causes were removed. Every macro's
       top edge now lies on a gcell line, where 1.27 um above one had cost 39 gcells their
       vertical capacity along the macro pins. Partial blockages keep the inner channels' west
       mouths to a quarter of their sites in global placement, where lane 0's per-bank
       accumulators and queues had filled them to 52%. Release 1.0 had 104 single-track
       overflows there (``runs/release-1.1.rst``). Open again since commit 63d389c: its first
       global route overflowed by 80 at the west mouth of the channel between the results and
       state macros, and the extra iterations detoured clock branches. With the state macro 69 um
       north (127ea28) the first global route has no overflow, on the working build folder
       (``runs/release-1.2-attempt.rst``); a whole run has not been made
   * - 9
     - The host writes the code phase that holds at the strobe, but the lane loaded it at the next
       segment boundary, up to 64 samples (4 chips) later, outside the delay loop's pull-in
     - high
     - A strobe belongs to a sample (index k in its segment); the epoch starts with that segment,
       and a restarting slot's first pass skips samples 0 to k - 1, so the start words hold at the
       strobe sample
     - bench run ``slot_start`` (k = 0, 17, 40, 63)
     - passes: bench run; also in gatesim on ``ninth-route``'s netlists
   * - 10
     - A slot disabled and enabled again within one epoch reads 1 at both epoch changes, so it kept
       the old satellite's code state under the new PRN
     - medium
     - A restart flag per slot, set by every 0-to-1 write of its enable bit and consumed at the next
       epoch change; start words and PRN are refused unless the slot is idle
     - bench run ``reprogram``
     - passes: bench run; also in gatesim on ``ninth-route``'s netlists
   * - 11
     - In scan capture the register-port flops run on clk through the clock mux, but func treats
       the crossing as asynchronous and a shift mode with scan_en held at 1 disables the functional
       paths, so their hold is checked in no mode
     - medium
     - Mode shift fixes only test_mode = 1 and leaves scan_en free, so the two domains' paths are
       timed as synchronous at 20 MHz, shift and capture together
     - sign-off timing of mode shift, setup and hold at every corner
     - passes: in ``ninth-route``'s whole sign-off run the slack check passes in shift and func at
       every corner in both revisions (base hold +0.047 ns) (``runs/ninth-route.rst``); shift hold
       had failed on ``fourth-route-b`` (-0.490 ns)
   * - 12
     - rst_n falling just before an edge clears the state memory's address counters while the write
       select flop captures an active write, so a lane word lands on a host word
     - high
     - rst_n is synchronized on assertion too (two flops), so every core register clears just after
       an edge; a write already set up completes with its own address and data, and the selects'
       synchronous reset blocks every later access
     - crossings check (rst_n through a synchronizer); recovery and removal timing of the core reset;
       bench run ``core_reset`` (host words unchanged)
     - passes: bench run ``core_reset``; in ``ninth-route``'s whole sign-off run of both revisions
       the crossings check passes (rst_n is listed as a synchronizer crossing in
       ``signoff/sqm_array.common.toml``), and recovery and removal are timed by the slack check,
       which passes (``runs/ninth-route.rst``)
   * - 13
     - A results half stays valid while the next-but-one epoch overwrites it, so a host that reads
       late gets a record that mixes two epochs under one epoch number, or lag sums of epoch n + 2
       taken for epoch n's final sums
     - medium
     - The change to epoch n + 2 clears half n mod 2's valid bit before any dump of that epoch, and
       the epoch unit sets it again after the last record of epoch n + 2, with the epoch beside it
       in RESULTS_STATUS; the host checks it before and after reading a record or lag sums
     - every bench run that checks records (RESULTS_STATUS read before and after each half);
       ``core_reset``; bench runs ``late_read`` (records read across the whole overwrite window)
       and ``lag_overwrite`` (lag sums of buffer n read in the first window of epoch n + 2)
     - passes on the bench: in ``late_read`` 290 word reads in 50 records landed inside an
       overwrite window and every such record was discarded; in ``lag_overwrite`` all 8 late lag
       reads were discarded and all 8 on-time reads kept. Both runs fail on a copy of the epoch
       unit without the clear at the epoch change (``doc/verification.rst``); both are in the
       sign-off's bench list
   * - 14
     - Spare plan: the ECO has no list of which loads on r0's merged tree belong to grant[0], since
       buffer removal merged the arbiter's buf_4 into r0 (bank 2's tree reaches 0.7 mm to lane 0's
       queue)
     - high
     - None needed in the layout: the ECO reads the base synthesized database, where the buf_4 and
       its loads still stand, by cell and pin name, as release 1.1 did. The plan now says so
     - ``flow/eco.tcl`` on the base with spares (split reported per bank)
     - passes on run ``spare-trial``: the edit split r0's tree in every bank (grant[0] on 3, 4, 9
       and 3 pins)
   * - 15
     - Spare plan: release 1.1's edit needed five buffers and two upsized queue flops for r0's slew
       (1.65 ns at ss in bank 2), and a metal-only change can neither add nor resize a cell
     - high
     - The new gates take r0 from the buffered copy whose driver lies nearest the arbiter, each
       new gate input is one small load, and a slew miss takes a spare buffer. The run fails on a
       slew miss that spares cannot mend, and the base is then given spares for it
     - the ECO's own slew check on its extraction; sign-off slew on the eco layout
     - passes on ``rel14b`` (the ECO on ``rel14a``'s base): six slow nets took spare buffers before the
       route, the one changed net over 0.75 ns after it (0.848 ns) took a second, and sign-off's
       electrical check passes on the eco layout. On ``spare-trial``'s base, unbuffered, bank 2's
       grant[0] had read 4.21 ns after the route
   * - 16
     - Spare plan: mapping the whole patched arbiter replaces the nor2b_4 on grant[1] (2 to 7
       loads, one of them in lane 1's queue) by a spare of drive 2, and reroutes all of grant[1]
     - medium
     - The base gate keeps grant[1] with its A input moved from r0 to grant[0]. The ECO proves
       grant[1] = r1 & ~grant[0] on the patched arbiter for every pointer value (Yosys SAT) and maps
       only grant[0] and the pointer: one inv_2, a21boi_2, mux2_2 and sdfrtp_1 a bank
     - the proof in ``flow/eco.tcl``, which fails on the wrong rule r0 & ~grant[0]
     - passes on ``spare-trial``: the proof holds, and in a separate Yosys run it failed on the
       wrong rule with a counterexample
   * - 17
     - Spare plan: the group follows one ABC mapping; another tool version or lane count can need
       a type that the group holds once, which would then come from a group far away
     - medium
     - The ECO takes a spare only within 100 um of its arbiter and stops otherwise. The group holds
       twice every type of the mapping at two lanes; the edit stops at any other lane count
     - ``flow/eco.tcl`` on the base with spares
     - passes on ``spare-trial``: the four cells of each bank came from its own group, 4.1 to
       18.2 um from the arbiter
   * - 18
     - Spare plan: after DRT-1231 in the ECO route the retry has the same cell, pin and gcell grid,
       so it stops again, and no cell may move
     - medium
     - On a retry, a spare that the edit took and whose pin had no access point hands its
       connections to the next free spare of its type and is tied off again
     - not yet met in a run (the trial's ECO route ended without a stop)
     - open
   * - 19
     - Spare plan: the spares and tie nets are dont_touch, which forbids the ECO's own pin moves
     - medium
     - The ECO clears dont_touch on each object it edits and sets it again on tie nets and
       unused spares
     - ``flow/eco.tcl`` on the base with spares
     - passes on ``spare-trial``: the edit ran with the flags cleared and set again
   * - 20
     - Spare plan: a changed net that breaks the antenna rule cannot take a new diode (a long
       grant[0] or r0 wire on met4)
     - medium
     - Two diode_2 in each arbiter group, tied low. A new violator takes the nearest free one
     - the ECO's antenna check; sign-off antenna on the eco layout
     - passes on ``spare-trial``'s ECO route: bank 2's new grant[0] broke the rule, took
       ``spare_arbiter2_diode_2_1``, and the next check found no new violator
   * - 21
     - Spare plan: the pointer register keeps the spare flop's name, so a check that matches
       registers by name finds no partner for it
     - medium
     - Sign-off's equivalence matches registers by function as well as by name; the run decides
     - sign-off equiv of the eco revision
     - passes: sign-off equiv of the routed eco layout of ``rel14b``
   * - 22
     - Spare plan: a group's position is undefined when no cell of its arbiter is found by name
     - low
     - ``flow/spares.tcl`` stops when an arbiter has no cells, and prints each group's position
     - placement log of every run
     - passes: ``spare-trial``'s placement log gives the four arbiter groups' positions
   * - 23
     - Spare plan: spare flops in tiles whose flops are all gated need a free leaf and region of
       their own, which the power figure of 60 flops leaves out
     - low
     - Count the clock cells that drive only spare flops, and report the spares' power
     - ``make spare-cost`` on the base layout
     - measured on ``spare-trial``'s routed base: 28 of 1,694 tree cells drive spare flops alone
       (18 of them leaf clkbuf_16), 0.40 mW for the spares and 0.35 mW for those cells at tt.
       Left as it is; not yet run on a signed-off base
   * - 24
     - Spare plan: the base layers are not named; every pin that the ECO connects changes mcon
       as well as the metals
     - low
     - ``make mask-diff`` compares the two GDS files layer by layer, and the integration notes
       list the layers that differ
     - ``make mask-diff`` in ``make signoff``
     - passes on ``rel14b``: li1 and mcon differ by 25 polygons each (pin access at the joined spare
       pins), met1 to met4 and via to via3 differ, and via4, met5 and every layer below li1 are the
       same; ``doc/integration.rst`` lists them
   * - 25
     - Metal-only ECO: the router rips up and reroutes neighbouring nets, and on
       ``spare-trial``'s routed base a net that the edit never touched came out of the ECO route
       over the antenna rule, with no spare diode within 100 um of its gate
     - high
     - Route the changed nets in a session of their own with every wired net held as special
       wiring (``flow/eco_hold_route.tcl``), and release a held signal net only where the router
       cannot finish beside it
     - the ECO route on a routed base
     - passes on ``rel14b``: the held route released 7, 5 and 1 held signal and leaf nets and was clean at
       its fourth route, and the eco sign-off passes (antenna, routing, lvs and drc among its
       checks). On ``spare-trial``'s base it had ended after 20 iterations with 32 violations, most
       at the spare buffers' outputs (row 31)
   * - 26
     - Metal-only ECO: releasing a held net that blocks the route can reroute a clock trunk or
       leaf, which the frozen check of the base layers does not see
     - high
     - The clock tree above its leaves, reset and supply nets and the scan enable tree's trunk and
       branches are never released. A scan enable leaf may be released, since sign-off times it
       in shift on the eco layout: in the run of 4fd9bc8 bank 3's tie net, routed again by the
       edit, was left against scan_enable_leaf_net_23_24. A clock leaf may be released too, since
       its cells, places and sinks stay (sign-off's frozen clock_tree) and the eco layout's clock
       is measured again: on ``rel14a``'s base a lane flop's scan input could be reached only at
       met1 spacing from the leaf on its clock pin. A taken spare left against a frozen net hands
       its connections to another spare of its type
     - the held route's own rule; ``make clock-insertion`` on the eco layout
     - passes on ``rel14b``: the rule had stopped the seventh held route of row 25 on
       clknet_gated30_leaf_4, the second route of run 4fd9bc8 on the scan enable leaf, and
       ``rel14a``'s fourth on clknet_leaf_128. ``rel14b``'s ECO released clknet_leaf_128 and
       scan_enable_leaf_net_24_12, sign-off's frozen check passes, and ``make clock-insertion`` on
       the eco layout passes at every corner in both modes (ss 2.687 to 3.337 ns, skew 0.650 ns)
   * - 27
     - Metal-only ECO: a spare diode of the arbiter group far from the failing gate joins the net
       away from the gate's own piece of wire and protects nothing (the trial took one 285 um away)
     - medium
     - A diode is taken only within two gcells (14 um) of the gate. Jumpers on the changed nets'
       global route come first. The base carries a spare antenna diode, pin open, beside each of
       the 225 gates on the arbiters' request trees (``flow/final.tcl``, row 32), and a gate on a
       slew buffer's output goes back to the buffer's input net where none is free
     - the ECO's antenna step
     - passes on ``rel14b``: the antenna step took three spare antenna diodes, 4.1 to 6.8 um from their
       gates, in three rounds, and sign-off's antenna check passes on the eco layout. Before the
       spare antenna diodes, on run 4fd9bc8's base a buf_8's output net broke met3's side-area rule
       at lane 0's bank 2 queue (847 against 400) with no spare diode within 14 um, and on
       ``rel13a``'s base handing a gate back to the buffer's input broke met2's rule on bank 2's
       grant[0] (1,189 against 400)
   * - 28
     - Metal-only ECO: a changed net that the router takes round a macro can exceed 0.75 ns after
       the route, where a buffer near the driver does not help
     - medium
     - After the route the ECO extracts its layout, and a changed net over 0.75 ns gets a second
       spare buffer, the free buf_8 or buf_4 nearest its routed wire between 30% and 70% of the
       wire's length, within 100 um of it; two such rounds, each routed again and followed by
       the antenna step, then the ECO stops on a net still over the limit
     - the ECO's slew check on its own extraction
     - passes on ``rel14a``'s base: one net at 0.882 ns took a reserve group's buf_8, the
       second round found none over 0.75 ns, and sign-off's electrical check passes on the eco
       layout
   * - 29
     - Metal-only ECO: grant[1] now runs through the new a21boi_2 and any spare buffer before
       the nor2b_4, and no cell can be upsized
     - medium
     - The ECO times every path through the changed cells at ss and ff before the route and
       stops on a miss; sign-off times the eco layout
     - the ECO's own check; sign-off on the eco revision
     - passes: at the edit on ``spare-trial``'s base (setup +1.673 ns, hold +0.115 ns), and at sign-off of
       ``rel14b``'s eco layout (setup +0.202 ns, hold +0.062 ns)
   * - 30
     - Metal-only ECO: grant[0]'s loads come from the synthesized netlist, whose buffers the
       flow later removes
     - high
     - None needed: the loads are found through buffers to leaf pins, which keep their names,
       and a pin on r0's tree that synthesis did not see stops the edit (row 14)
     - ``flow/eco.tcl``
     - passes on ``spare-trial``
   * - 31
     - Spare plan: the base route treats an unconnected spare pin as an obstruction only, so
       routed met1 and met2 can box it in, and a metal-only change cannot reach it without
       moving held wires (the trial's violations at the spare buf_8 outputs)
     - high
     - A met1 pad and a met2 strip reserved on every free spare output, at its point farthest
       from the cell's inputs, from before the first global route until ``flow/final.tcl`` removes
       them (inputs keep their routed tie nets, which the edit routes again). Obstructions over
       the whole output left the first detailed route of f393291 at 51 to 60 violations
     - the next whole run's ECO route
     - passes: the first detailed route of run 4fd9bc8 reached 0 violations at its eighth iteration with
       the pads (the whole-output cover of f393291 stayed at 49 to 104), and ``rel14b``'s ECO
       reached every spare pin that its edit took
   * - 32
     - Spare plan: the ECO's route leaves gates of the arbiters' request trees, moved to new nets
       or behind spare buffers, on long met2 and met3 pieces in the crossbar channel, far from any
       spare group's diodes (three such gates broke the antenna rule on ``rel13a``'s base)
     - high
     - ``flow/final.tcl`` places a diode_2 with its pin open beside each gate on those trees
       after the routed repair: 225 on ``rel14a``'s layout, the farthest 15.5 um from its gate's
       pin
     - the ECO's antenna step on ``rel14a``'s base; base sign-off (structure, placement, lvs with
       the open pins)
     - passes: ``rel14a``'s base sign-off passes with the open pins (``--release`` too), and
       ``rel14b``'s ECO on that base took three of the diodes and ended with no antenna violation
   * - 33
     - Metal-only ECO: a held signal net released and routed again in the held session comes out
       shorted to a held net in the GDS, although the session's router ended clean
     - high
     - The held session turned each held wire into special wiring through OpenDB's wire path
       iterator, which leaves out a wire's patches (RECT), so the router never saw the met1 pads
       that pin access leaves beside cell pins. On ``rel14a``'s eco layout it put a released
       net's via on such a pad twice (net19840 on lane 0's ``gen_lag[13].low_i[2]``,
       ``u_queue/stored[188]`` on ``sum_q[105]``) and a changed net's met1 35 nm from a third.
       ``flow/eco_hold_route.tcl`` now reads the patches from the session's DEF and holds them
       too (6,358 on ``rel14a``'s base), and fails on a patch that it cannot read
     - sign-off's lvs, routing and drc checks on the eco layout
     - passes: the ECO of ``rel14b`` on ``rel14a``'s base gives eco SIGNOFF PASS

Left open by the review: the wire count through the west ends of the shared channels (crossbar
outputs, epoch read-out, sum wires) against the met1 and met3 tracks there, which is judged at the
first global route, and scan entry and exit, which the scan shift simulation and the shift mode's
timing cover once the chains are stitched.
