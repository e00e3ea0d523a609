..
   ===========================================================================
   21_fault_mends.rst : run 21, functional mends and the trunk rule
   ===========================================================================

=================================================
Run 21: Functional Mends and the Trunk Rule
=================================================

Run 21 took the RTL of commit b3d5563 (the twelfth to seventeenth
changes since freeze) and the flow of commits a08757d, a8148fa, f688385
and 127965f from synthesis through global routing at 8 threads, and into
detailed routing, which had not finished when the run was stopped.

Changes
=======

The RTL changes mend functional faults that new bench sections showed,
each of which failed on the RTL of run 20. The README's table of
changes since freeze lists them with their commits. The flow changes
are these.

- **Trunk rule.** The grade set-up wrote a ``CLOCK_TRUNK`` rule (double
  width and spacing on M5 to M7), but no stage applied it, and only the
  two root nets had the tree builder's own rule. The tree stage now puts
  every trunk net under ``CLOCK_TRUNK``: the nets found by a walk from
  the clock ports through buffers, inverters and clock gates that drive
  a tree cell, the nets into the gate clones included.
- **Test inputs free in the flow-mode repairs.** ``global_route.tcl``
  read the SDC again after its func-mode repairs, but a second read adds
  constraints and removes none, so the case analysis of ``scan_en`` and
  ``test_mode`` stayed at 0 through the scan enable slew repair and the
  hold repair. Both re-reads are now followed by ``unset_case_analysis``.
- **Port budget reference after extraction.** The ECO stage read the
  SDC when it loaded the routed database, so the register nearest the
  mean clock arrival was chosen without wire parasitics. It now reads the
  SDC again after the extraction, as sign-off chooses it.
- **Congestion rounds.** The first global route, with the trunk rule on
  523 nets, ended its 20 rounds with 7 overflowed edges in two gcells by
  the south macro row, on data nets. The rounds now go on to 50 (commit
  127965f), and the stage was run again from the same database.

Placement
=========

The new netlist (96,366 cells, run 20: 95,478) placed at -94.5 ps in
func mode at SS, with 256 endpoints missing and 7.15 ns of TNS, on
125,365 cells at 58.2% utilization (run 20: -90.3 ps, 75 endpoints,
1.22 ns). By unit::

   u_parser            131    -94.5  u_parser.g_stage[1].contents[322]$_DFF_P_/D
   u_admission           7    -55.0  u_admission.pace_low$_SDFF_PN1_/D
   u_ingress           118    -45.1  u_ingress.buffer_extra[55]$_DFFE_PP_/D

The new misses come from the mends. 101 are ``buffer_extra`` bits,
which a reused slot now clears, 40 the walk position copies, whose walk
step now also selects the fragment offset flag, and 32 stage 1 bits
behind the stage 0 checksum. ``pace_low`` is reached from
``s_axis_tvalid`` through 13 cells.

Tree stage
==========

The tree stage logged::

   clock_gates: 112 clock gates, 973 clones added, 115 splits at a macro, 86 for span
   cts: 65 tree nets split at a macro, 0 tree buffers moved across a macro
   cts: 13 tree nets split for their buffer loads
   cts: 6 leaf buffers moved to their sinks
   cts: 16 buffers taken out of late chains and 0 put in
   cts: 523 trunk nets under CLOCK_TRUNK

The repair after the tree started at -638.5 ps, on a clock gating check
of a clone of the parser's request gate (``u_request_gate.u_icg_clone42``),
whose enable ran from ``u_ingress.current_slot_valid`` through the beat
index compare into ``launch_next`` and one NAND2 driving 43 clones. It
ended at -233.5 ps on the same pin with 149 endpoints missing (run 20:
-3.3 ps).

Global route
============

.. table:: Global route of run 21 (func mode at SS unless named)

   ======================================  ================  ================
   Step                                    Run 21            Run 20
   ======================================  ================  ================
   First route, overflow                   0 after 50        0
                                           rounds at most
   First route, setup WNS / slew pins      -268.1 ps, 1,573  -84.0 ps, 1,533
   Second route, setup WNS / slew pins     -140.6 ps, 1,012  --
   Third repair, setup WNS / slew pins     -79.7 ps, 151     -4.8 ps, 103
   Flow mode, slew pins before / after     151 / 30          --
   the repair with the test inputs free
   Hold before repair, buffers added       -8.0 ps, 2        +7.4 ps, 6
   Final, setup WNS / TNS                  -103.5 ps /       -33.6 ps /
                                           -1.30 ns          -0.36 ns
   Final, slew pins                        30                --
   Time                                    2,982 s           1,922 s
   ======================================  ================  ================

At the first route 1,573 pins were over the slew limit, 52 of them the
scan enable pins of the ingress held-beat registers (up to 425.5 ps).
A separate read of the same route (a script outside the flow, on a copy
of ``4_cts.odb``) counted the same 1,573 pins, with the same 52 SE pins
among them, in func mode, after a second read of the SDC in the flow
mode, and with the case analysis cleared. The timer checks the slew of a
pin held constant as of any other, so the count before the repair held
the scan enable pins in every mode. The change is in the repair that
follows: it now runs with the test inputs free, and took the count from
151 to 30 (run 20's sign-off found its worst data slews on scan enable
pins). Whether scan enable pins stay over the limit after detailed
routing was not read, since detailed routing did not finish.

The worst paths after global routing::

   -103.5  u_ingress.launch_slot[0]     -> g_walker[1] ... g_upper_slice[3].u_position_copy.q[1]
    -71.4  u_ingress.current_slot_valid -> g_buffer[0].g_beat[3].u_gate.u_icg_clone34 (gating check)
    -64.2  u_ingress.current_slot_valid -> u_parser.u_request_gate.u_icg_clone42 (gating check)

.. figure:: 21_place.png

   Run 21 after placement: parser blue, descriptors green, ingress
   purple, builder orange, matcher olive, APB registers brown, egress
   pink, trie teal, SRAM macros dark grey.

Detailed route
==============

Detailed routing started from the global route database and went
through 67,145, 21,767, 20,040 and 5,746 violations in its first four
rounds (run 20: 52,360, 13,209, 11,695 and 917), at about 40 GB. The
first three rounds took about 40 minutes each and the fourth 24, and
the run was stopped in the fifth. Run 20 had ended its fourth round
with a fifth as many violations, so the trunk rule on 523 nets, the
larger netlist or both leave the router more to clear. The database after global routing
(``5_1_grt.odb``) is kept in the build folder, and ``make`` starts again
from it when its inputs are unchanged.

Not run
=======

Detailed routing did not finish, so the ECO stage, finishing, GDS, the
sign-off run, the project's checks and the hand-off views were not run
on run 21, and no sign-off figure of these RTL changes exists. The
layout of record for sign-off stays run 20's (RTL d9f74f5), which does
not hold them. The function checks (design, bench, mutants and coverage of ``signoff
run``) passed on b3d5563: bench 16 of 16, coverage 98.1% of lines and
97.4% of branches, mutants 26 of 30 and 18 of 20.

Findings
========

The mends cost timing, which the repairs did not take back:

- The walk position copies load with the walk register, whose load now
  waits on ``extra_valid`` (the wait for beat 4), a tag compare of the
  launch slot. Their paths from ``u_ingress.launch_slot[0]`` missed by
  up to 103.5 ps after global routing.
- The ingress held-beat gate enables and the parser's request gate
  enable are reached from ``u_ingress.current_slot_valid`` through the
  beat index compares, whose net now has many more loads (the unit sums
  load with their beat, and the stream end record compares beat 4).
  These are gating checks on clones clocked early, up to 71.4 ps short.
- ``u_admission.pace_low`` is reached from ``s_axis_tvalid`` through 13
  cells (-55.0 ps at placement).

Each needs an RTL change, for example a registered beat position
decode and an ``extra_valid`` formed a cycle ahead, and so a new layout.
