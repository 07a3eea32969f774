..
   ============================================================================
   equiv_release.rst
   Equivalence of the gated RTL with release 1.0
   ============================================================================

=====================================================
Run equiv_release: the gated RTL against release 1.0
=====================================================

1. Setup
========

``make equiv-release`` takes the RTL of release 1.0 (e72e721) from git and
synthesizes the current RTL with the flow's own synthesis script. The
equivalence checker takes only a gate netlist as its second design, so both
RTLs are proved against that one netlist. The job ``release_gated`` proves
it against the current RTL, with the clock gates compared as cells. The job
``release`` proves it against the release RTL, with each gate read as the
enable of the flip-flops behind it and ``scan_en`` held at 0. Both jobs run
in mode replace with free registers, the synthesis stages as hints, all six
clocks and four threads. ``scan_out`` and the ten macros' pins are compared.
Only exit 0 passes.

2. Results
==========

With a trial RTL of four gates (one per framer) both jobs proved
equivalence in 3 min 29 s. A copy with one gate's enable reduced to the
lane enable, dropping ``word_valid``, ended without an answer and named the
four framers' word gates among 124 differing points.

On the full RTL (474 gates) ``release_gated`` proves equivalence, and
``release`` ends without an answer in every setting tried, as the table
shows.

===============================================  ============  ==========================================
Setting of the job ``release``                   Search used   Verdict
===============================================  ============  ==========================================
no reset named                                   503 s         INCONCLUSIVE: no relation between the
                                                               registers, the reset asked for
all six resets low for four ticks                779 s         INCONCLUSIVE: search budget used up
the same, reset mode with coupled registers      960 s         INCONCLUSIVE: search budget used up
(1,200 s budget)
===============================================  ============  ==========================================

Four ticks are the power-up frame and three clock edges, after which the
reset synchronizers and the flip-flops they reset hold their reset values;
the integration notes ask for at least three edges of each clock in reset.
In every run the checker lists 249 gates without a partner among the
release RTL's registers: the 64 AU-4 row gates, the counter bank and channel
gates, the 32 TU-12 queue slot gates, four gates in each deskew lane and
three single gates. Their enables cover every load of their flip-flops only
in states that are reached from reset, so a proof from an arbitrary start
finds no relation, and one from reset did not finish. A setting that lets
the release RTL take any register value after reset would be looser than
the design allows and was not kept.

3. Consequence
==============

The proof against release 1.0 is listed as open in ``signoff/pending``
(``release_equiv``), with ``make signoff`` running it as a listed step. Its
failing case (``make equiv-release-broken``) cannot tell a fault from the
good RTL while the proof has no answer, and is not run. The gated netlist
is proved equal to the gated RTL by ``release_gated``, by ``make equiv``
(the RTL against the synthesized netlist, that against the stitched one)
and by the sign-off checks equiv and rtl. A proof unit by unit has not been
tried.
