..
   ===========================================================================
   design_review.rst : findings against the xlat_slice plan and their fixes
   ===========================================================================

========================
xlat_slice Design Review
========================

Before design work, the plan in "xlat_slice Specification" was checked
against the requirements by working concrete cases through it: areas and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself.
Only faults that could be shown with a failing case were kept. The plan was
then fixed, and the fixes stand in "xlat_slice Specification" and in
"xlat_slice Interface and Function". A later change to the architecture was
checked in the same way (section 2).

A finding is serious when the slice would give a wrong output, miss a
specified limit or fail sign-off, and minor when it would lose capacity or
leave a case unstated. Drop reason codes are those of "xlat_slice Interface
and Function", section 4. The last column names the testbench run (by its
plusargs) or the sign-off check that covers the finding. It names the run,
not its result.

1. First Review
===============

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Back-to-back 80-byte IPv4 packets grow from three beats to four.
       Admitted every 3 cycles, the fifth leaves 21 cycles after its first
       beat, and a long burst reaches about 32.
     - Serious
     - Admission spaces starts by max(3, N_in, N_out).
     - ``+test=mixed``
   * - R2
     - Handshake registers with a synchronous reset stay high for up to a
       cycle after ``rst_n`` falls, so logic in reset takes or gives a
       beat. A packet cut by the reset also merges with the next one
       downstream.
     - Serious
     - ``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready`` and the
       crossing handshake flops are cleared asynchronously. The first
       packet after release leaves unchanged with code 1.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - R3
     - All 14 macros have typical-only views, which sign-off derates by
       10%, but the budget gave them 5%. The aging derate was stated for
       SS only.
     - Serious
     - Macros take 1.166 late and 0.90 early, and one derate set applies
       at SS and FF.
     - sdc check of ``signoff run --early`` (passes on the placed
       database), and the derate reports at SS and FF of
       ``scripts/report_derate.tcl`` (run 9, routed database with
       extracted parasitics), and the slack check of the full sign-off run
       on run 9 at SS, TT and FF
   * - R4
     - A ready register that cannot see ``tlast`` lets a 28-byte packet be
       followed one cycle later by another, and both read the root in the
       same cycle.
     - Serious
     - The next ``s_axis_tready`` is computed from the stream inputs at the
       pins, with one start per three cycles at most.
     - ``+test=mixed``
   * - R5
     - With ``s_axis_tvalid`` low for a cycle after beat 0 of an IPv6
       packet, a schedule counted from the first beat matches on the
       previous packet's address bytes and sends the packet to the wrong
       host. A long packet with gaps also lets the back end read payload
       not yet written.
     - Serious
     - Each front-end step starts when its beat is accepted, and the back
       end stalls on an empty payload FIFO.
     - ``+test=gaps``
   * - R6
     - An IPv4 UDP checksum of 0 cannot be updated incrementally, and a
       full sum does not fit in the latency.
     - Serious
     - Such packets leave unchanged with code 11. A computed checksum of 0
       is sent as 0xFFFF.
     - ``+test=errors``
   * - R7
     - An ICMPv6 error quoting a UDP first fragment skipped the walk, so
       the ICMP error quoted protocol 44 and the fragment header in place
       of the UDP ports.
     - Serious
     - The inner header goes through the walk and the fragment mapping.
     - ``+test=icmp``
   * - R8
     - An ICMPv6 error found late in the walk took the trie slots and a
       held frame of two later packets, which then left 23 and 22 cycles
       after their first beats.
     - Serious
     - Inner lookups take the spare slots, the inner source reuses the
       outer destination's result when the addresses are equal, and
       admission is held during the second pass. A stream made only of
       ICMP errors runs at half rate, which is stated, because ICMP errors
       are rate-limited where they are generated.
     - ``+test=icmp``, for errors that take their context at launch. No
       run makes a late context take.
   * - R9
     - A 1,500-byte IPv4 packet whose stream ends at byte 640, or whose
       upstream drop flag comes on its last beat, cannot leave unchanged
       once translated beats have gone. A back end that ends at the IP
       length also runs past ``tlast``.
     - Serious
     - Each slot keeps an end record written at ``tlast``, the output
       ends there, and the drop reason is valid on the ``tlast`` beat.
     - ``+test=errors``
   * - R10
     - Gated ingress and egress data registers arrive about 70 ps after the
       ungated ready registers, outside the port skew window of 5% of the
       period (45 ps).
     - Serious
     - No register on a port path is gated. They use D-input enables on
       ungated leaves.
     - clocks check of the full sign-off run on run 9's routed layout:
       port skew 40.0 ps at SS, 40.4 ps at TT and 41.4 ps at FF against
       45.5 ps, 0 of 972 port registers over (passes)
   * - R11
     - Sign-off adds the specified power to each macro, and the kit
       Liberty already gives each macro clock pin about 3 mW at 1.1 GHz,
       so the macros read 104 mW against the specified 39 mW.
     - Serious
     - The grade set-up writes run-time copies of the four macro Liberty
       files without internal power, used by the flow and by sign-off.
     - power check of the full sign-off run on run 9's routed layout:
       135.9 mW at SS on the workload run, with the macros at their
       specified power (passes)
   * - R12
     - Static IR drop is specified at SS, but sign-off judges it at
       typical unless told otherwise. At equal power the SS reading is
       1.23 times higher.
     - Serious
     - The sign-off limits set the IR drop corner to SS.
     - ir check of the full sign-off run on run 9's routed layout, judged
       at SS. The drop itself misses the limit (6.42% on VDD, 7.80% on
       VSS, at a header window macro), which is open in the sign-off
       pending list
   * - N1
     - The size ceiling of 66,700 cells in the sign-off limits was read as
       a relaxed size.
     - Not a fault
     - Kept. The size check caps synthesized logic cells at 1.5 times this
       figure, about twice the estimate, because synthesis settings alone
       move the count by half. The target of about 50,000 placed cells is
       reached with ``PREFIX_ENTRIES``, and the 52% starting utilization
       bounds the area independently.
     - None needed
   * - N2
     - The egress output budget was read as bound by the catch-all budget
       of 45% of the period.
     - Not a fault
     - Sign-off takes the first entry that names the port and has the key,
       so the ``m_axis`` outputs are held to 360 ps. The catch-all entries
       were rewritten in ns, one per mode.
     - None needed
   * - m1
     - With one 32-bit entry per word, a level had 16 nodes, so twenty /24
       pools in twenty /12 blocks could not be loaded.
     - Minor
     - Two 16-bit entries per word, 32 nodes per level.
     - ``+test=config``
   * - m2
     - The root macro has no write mask, so writing one entry overwrote
       the other entry of its word.
     - Minor
     - APB writes whole words through a staging register.
     - ``+test=config``
   * - m3
     - Word-by-word prefix writes left an entry half new for about 20
       packets.
     - Minor
     - A shadow entry is committed by its last word in one ``clk`` cycle.
     - ``+test=config``
   * - m4
     - An SRAM write that completes as a reset asserts is kept, so an
       access in flight cannot be promised to have no effect.
     - Minor
     - An access in flight across ``presetn`` may or may not take effect.
       One in flight across ``rst_n`` is never run after release, and
       completes with its result if its command finished before the reset,
       or with ``apb_pslverr``, which does not promise that it had no
       effect. The testbench accepts both outcomes, also for short ``rst_n``
       pulses inside a trie write or a prefix commit.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - m5
     - The window holds eleven 8-byte extension headers, but the walk
       covered six.
     - Minor
     - Two headers per cycle, up to eleven. A chain not ended in the window
       leaves unchanged with code 7.
     - ``+test=ext_headers``
   * - m6
     - ``test_mode`` drove nothing, and in shift the SRAM enables followed
       scan data.
     - Minor
     - ``test_mode`` holds every SRAM enable low and bypasses the reset
       synchronizers.
     - Scan shift simulation of every chain on run 9's final netlist
       (passes, every SRAM enable low throughout the shift)
   * - m7
     - Sign-off judges clock slew at typical, and at register pins only.
     - Minor
     - The SDC sets 45 ps on clock nets at every corner, and insertion
       delay is measured at SS to every sink, macros included.
     - electrical and clocks checks of the full sign-off run on run 9,
       and ``scripts/check_clock_tree.py`` on its extracted parasitics:
       insertion 315.7 ps worst (passes); clock slew fails at SS (385
       pins) and TT (142 pins), open in the pending list
   * - m8
     - The matcher could not be both central and under the root's address
       end.
     - Minor
     - The root stands upright at the west edge with its address pins at
       the south end of its east face, and the matcher sits west of
       centre. (Until run 8 the root lay in R90 with its address end west,
       which finding L1 ruled out.)
     - Floorplan check of the placed design (``make check-floorplan``,
       passes)

2. Second Review
================

The plan was checked a second time, in the same way, after later changes
to the architecture. The findings of that review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A packet whose stream ends before a header field that it points to
       left the slice waiting for a beat that never comes.
     - Serious
     - Every wait ends at the ``tlast`` beat, and the packet leaves
       unchanged with code 14.
     - ``+test=errors``
   * - S2
     - A 64-byte packet with a false total length of 65535 was counted as
       2,049 output beats and held admission for about 2,049 cycles.
     - Serious
     - The output beat count for pacing is computed from the bytes
       received once the ``tlast`` beat is accepted.
     - ``+test=errors``
   * - S3
     - An ICMP or ICMPv6 message that is a fragment cannot get a correct
       checksum, because the update needs the whole message length.
     - Serious
     - Such a message leaves unchanged with code 13.
     - ``+test=errors``
   * - S4
     - With each trie entry either a leaf or a pointer, the root entry of
       10.0.0.0/12 became a pointer once 10.0.16.0/20 was added, and an
       address such as 10.0.32.1 found no domain.
     - Serious
     - Each entry holds a leaf and a child pointer, and the leaf is taken
       before the pointer is followed.
     - ``+test=config``

3. Findings from the Layout
===========================

The first layout of the frozen RTL (run 8) showed the fault below in the
floorplan. The fix changed the floorplan from run 9 on.

.. list-table:: Findings from the layout
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The trie root lies on its side (R90) with its pins facing south.
       Each pin is a 24 nm M4 square inside the macro's M4 obstruction,
       in a row at 48 nm. Upright, a pin is reached by an M4 wire in the
       preferred direction. On its side no access point exists, and
       detailed routing stops (DRT-0073). The trial global routes reached
       every pin because global routing does not check pin access.
     - Serious
     - The root stands upright at the west edge in R180, its pins facing
       east, and its 166.6 um height sets the core height (run 9). At 52%
       the core is 247.5 x 166.9 um, and the east and west margins are
       widened to give a die of 253.6 x 169.0 um (aspect 1.50). The
       router's pin access on run 8's floorplan stops with DRT-0073 and on
       run 9's floorplan passes every macro pin.
     - ``pin_access`` on both floorplans, detailed route of run 9
