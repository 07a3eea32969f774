..
   ============================================================================
   equivalence.rst
   Equivalence of the stitched netlist, in two proofs
   ============================================================================

===================================================
Run equivalence: stitched netlist against the RTL
===================================================

1. Setup
========

The stitched netlist is the last netlist of the flow through placement: the
synthesized netlist with every flop swapped for its scan twin, port buffers,
16 scan chains and the scan_en buffer tree. It must match the RTL with
scan_en held at 0. The scan_out ports are taken off both sides, because the
RTL ties them low and the chains drive them, and the ten macros are compared
at their pins.

The final runs used the RTL and flow of commit e2eee8c, built from an empty
build folder with six threads (``make equiv THREADS=6``). Synthesis gave
89,065 cells, 24,916 of them flops.

2. First attempts
=================

The first three attempts compared the stitched netlist with the RTL in one
proof. The table lists how each ended.

============================== ============ ===================================================
Setting                        Time         End
============================== ============ ===================================================
free registers, no reset       about 20 min no answer: no relation between the registers was
                                            found, and the reset was asked for
paired registers               about 15 min no answer: 53,837 registers have no partner
free registers, all six resets over 58 min  stopped by the outer time limit of the run, before
held low for 8 cycles                       the job's own budget of 3600 s ran out
============================== ============ ===================================================

Pairing failed on names. The RTL reference names a register after its
variable (``u_registers.answer``), while synthesis names the flop after the
variable and the kind of register it built (``u_registers.answer$_SDFFE_PP0P_``).
Free registers rest on the synthesis stages to find the relation between the
two designs, and these stages describe the synthesized netlist, not one with
scan flops, port buffers and a scan enable tree. That is taken to be why the
search found no relation in the stitched netlist.

3. Fix
======

The proof is split in two, which chain through the synthesized netlist.

1. The RTL against the synthesized netlist, with free registers matched
   through the synthesis stages, from any power-up state and with no reset.
   An x of the RTL is not let off.
2. The synthesized netlist against the stitched one, flop by flop. The scan
   swap rebuilds each flop under its own name, so the 24,916 flops pair one to
   one by instance name, and each scan flop reduces to its data input with
   scan_en at 0.

Both netlists come from the same script, which reads the synthesized Verilog
or the placed database and removes scan_out. Each proof has its own folder,
stamp and wall budget (600 s and 300 s), so a change of the layout alone
reruns only the second. The job files are described in ``tools/``.

4. Results
==========

Both proofs passed in each of three runs. The table gives their figures.

=========================== ================== ==================
Figure                      RTL to synthesis   Synthesis to
                                               stitched
=========================== ================== ==================
Verdict                     equivalent         equivalent
Registers (golden, netlist) 24,943 and 24,916  24,916 paired
Outputs compared            138                138
Macro pins compared         806                806
Search wall time (s)        34.8 to 36.7       7.3 to 8.9
Peak memory (GB)            2.0                0.8
=========================== ================== ==================

``make equiv`` took 49 to 50 s when only the proofs ran, and 2 min 23 s from
an empty build folder, synthesis and placement included. The earlier single
proof had given no answer in an hour.

5. Fault checks
===============

Two faults were put in by hand to see that the proofs can fail. They are not
part of the flow.

================================== ======================= ===============
Fault                              End                     Time
================================== ======================= ===============
scan_en leaf buffers built as      not equivalent, 24,901  20 s
inverters in the stitching stage   flops differ            (make equiv)
one AND2 of the synthesized        no answer within the    570 s
netlist made an OR2                budget, with the OR2    (make equiv)
                                   named as the suspect
================================== ======================= ===============

A fault in the first proof can end without an answer rather than with a
difference, after its full budget of 600 s. That is still a failure of
``make equiv``, since only a proof counts as a pass. The worst case for a
failing run is thus about 15 minutes. The checker's verdict lines for these
runs are kept with the job files in ``tools/``.

6. Not checked
==============

Glitches on clocks and resets and the clock domain crossings are not
checked, because the design has six clocks. Scan shift (scan_en at 1) and
the scan_out ports are not compared. The macros are compared at their pins
only. ``make equiv`` stops at the stitched netlist, so the repair of
detailed placement and later layout stages are not covered there. The
second proof run once by hand on the detailed placement's database passed in
8.6 s with the same 24,916 flops paired, so a later stage can be covered by
the same job. The runs used six threads, while the flow's own setting is
eight.
