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

3. Unit by unit
===============

``make equiv-release-units`` repeats the proof for each of the seven units
that hold clock gates. Each unit is synthesized alone from the current RTL by
the flow's own synthesis script, and the netlist is proved twice: against
the unit's current RTL with the gates compared as cells (job
``unit_gated``), and against the same unit of release 1.0 (e72e721) with
the settings of the whole-design job (job ``release_unit``). These are
gates read as enables, ``scan_en`` held at 0, the unit's reset held low for
four ticks, free registers in mode replace and 1,800 s of search. The
jobs ran on three threads, the AU-4 interpreter's on four. The release unit is given an unused ``scan_en`` input first, since
the checker compares ports by name. ``counters`` is built with 32 channels
and ``register_port`` with seven owners, as the top sets them. The line
framer is built as one lane.

The table gives each unit's verdict and search time (the checker's own wall
time) in run ``equiv_units``, on the RTL of 4aaf967. The search time is
that of ``release_unit``.

====================  =====  =========  ==============  ================  =======
Unit                  Gates  Registers  ``unit_gated``  ``release_unit``  Search
====================  =====  =========  ==============  ================  =======
``line_framer``       7      1,023      EQUIVALENT      EQUIVALENT        6 s
``au4_interpreter``   135    4,476      EQUIVALENT      INCONCLUSIVE      1,397 s
``tu12_interpreter``  38     2,088      EQUIVALENT      EQUIVALENT        160 s
``counters``          161    5,334      EQUIVALENT      EQUIVALENT        218 s
``event_queue``       36     2,984      EQUIVALENT      EQUIVALENT        20 s
``deskew_control``    75     1,456      EQUIVALENT      EQUIVALENT        16 s
``register_port``     1      251        EQUIVALENT      EQUIVALENT        3 s
====================  =====  =========  ==============  ================  =======

Gates are per unit instance (the specification, section 8.2, lists them) and
registers are those of the unit's own synthesis. Every ``unit_gated`` job
took 10 s or less. ``register_port`` has two clocks whose resets clear its
registers asynchronously, so the checker counts no reset tick there.

The AU-4 interpreter ends without an answer, at 1,397 s, and again at
1,321 s when the whole ``make equiv-release-units`` repeated it (the search
time varies from run to run). The checker names 135 gates
without a partner, 1,152 differing points on the row registers
(``pointer_row`` first) and OR and AO cells of the row enables as suspects,
and finds no run on which the designs part. A second try, with registers
that no reset sets chosen after the reset (``unset_registers:
chosen_after_reset``) and 2,400 s on two threads, also ended without an
answer, at 1,697 s.

The row enable covers every write of the row only because three flags of
the update stage (``update_pointer``, ``update_new_data``,
``update_enter_normal``) are never set without ``update_h2``. All four are
reset and loaded together from ``s2_h2`` in every cycle, so this holds in
every state reached from reset, but the checker's search does not find that
relation. On a copy of the RTL in the build folder with those three flags
added to the row enable, the same job ended EQUIVALENT in 35 s (three
threads), which confirms the cause. That copy is not the design, so the
unit stays open. Adding the three flags to the enable does not change the
design's behaviour, because they are never set without ``update_h2``. It
would let the proof close, and it is left to the next RTL change.

The failing case, ``make equiv-release-units-broken``, takes the framer with
its pair gate opened by the lane enable alone instead of ``word_accept``.
Its ``release_unit`` job ends NOT EQUIVALENT (exit 1) in about 4 s and names
the framer's pair gate as the suspect. Only that verdict passes, not an
answer-less end. The job and its failing case are steps of ``make signoff``
(``release_units``, ``units_bad``).

The three steps also ran through the step runner of ``make signoff``, on
their own, at 97a4b8f. ``release_units`` was open as listed (1,566 s, the
AU-4 interpreter again without an answer, at 1,208 s), and ``units_bad``
and ``wiring_bad`` passed.

The unit proofs cover the top only by argument. ``make release-wiring``
compares the RTL files with those of release 1.0. All 16 files other than
the seven units and the gate wrapper are unchanged, and the top differs only
by seven added ``scan_en`` connections. Its failing case
(``make release-wiring-broken``, one framer reset taken from the management
domain) fails. Six of the seven units are proved, so the whole design is
not covered while the AU-4 interpreter is open. Were it proved, the
composition would still be an argument: unchanged wiring between units
that each act as their release counterpart from reset, with ``scan_en`` at
0. The checker does not prove the top with the units together.

4. Consequence
==============

The proof against release 1.0 stays open in ``signoff/pending``. Two keys
list it. ``release_equiv`` is the whole-design job, without an answer as
above. ``release_units`` is the unit job, open on the AU-4 interpreter
alone. ``make signoff`` runs both as listed steps. The failing case of the
whole-design job (``make equiv-release-broken``) cannot tell a fault from
the good RTL while that proof has no answer, and is not run. The failing
cases of the unit job and of the wiring check are run. The gated netlist
is proved equal to the gated RTL by ``release_gated``, by ``make equiv``
(the RTL against the synthesized netlist, that against the stitched one)
and by the sign-off checks equiv and rtl.

5. Run equiv_units_1_2
======================

Commit ea7b650 adds ``update_pointer``, ``update_new_data`` and
``update_enter_normal`` to the row enable of every AU-4, so that the enable
names each update stage flag that writes the row. The three flags are never
set without ``update_h2``, so no load of the row changes. Run
``equiv_units_1_2`` repeated the proofs against release 1.0 (e72e721) on
that RTL, one after another from the work tree's root, each with its own
log. Another job held seven of the machine's 15 cores throughout.

=====================================  =======  =======  ==============
Command                                Threads  Budget   Result
=====================================  =======  =======  ==============
``make equiv-release-units``           4        1,800 s  passed, 409 s
``make equiv-release-units-broken``    4        1,800 s  passed, 7 s
``make release-wiring-broken``         1        none     passed, 1 s
``make equiv-release``                 4        900 s    failed, 953 s
=====================================  =======  =======  ==============

``make equiv-release-units`` ran ``release-wiring`` first, which passed:

.. code-block:: text

   16 files compared, 7 scan_en connections added to the top
   PASS every other file as in the release

All seven units then ended EQUIVALENT in both jobs. The table below gives
each unit's search time in the ``release_unit`` job (the checker's own wall
time), before and after the change. The column ``equiv_units`` is the run of
section 3 on the RTL of 4aaf967, in which the jobs ran on three threads and
the AU-4 interpreter's on four. Every job of ``equiv_units_1_2`` ran on
four threads. The last column is the whole step of the unit (both
references, its synthesis and both jobs).

====================  ==============  ================  ===================  =======================  ======
Unit                  ``unit_gated``  ``release_unit``  ``equiv_units``      ``equiv_units_1_2``      Step
====================  ==============  ================  ===================  =======================  ======
``line_framer``       EQUIVALENT      EQUIVALENT        6 s                  5.5 s                    11 s
``au4_interpreter``   EQUIVALENT      EQUIVALENT        1,397 s, no answer   31.4 s                   46 s
``tu12_interpreter``  EQUIVALENT      EQUIVALENT        160 s                108.6 s                  114 s
``counters``          EQUIVALENT      EQUIVALENT        218 s                180.2 s                  191 s
``event_queue``       EQUIVALENT      EQUIVALENT        20 s                 18.3 s                   25 s
``deskew_control``    EQUIVALENT      EQUIVALENT        16 s                 11.4 s                   17 s
``register_port``     EQUIVALENT      EQUIVALENT        3 s                  2.2 s                    5 s
====================  ==============  ================  ===================  =======================  ======

Every ``unit_gated`` job took 8 s or less. The AU-4 interpreter is closed by
the change alone, in about the time of the build copy of section 3 (35 s).
The other units' RTL did not change, and their shorter searches are most
likely due to the fourth thread.

Both failing cases failed as they should. In ``make
equiv-release-units-broken`` the framer with its pair gate opened by the
lane enable alone ended NOT EQUIVALENT (exit 1) in 3.6 s, with the pair
gate named as the suspect. ``make release-wiring-broken`` took one framer
reset from the management domain, and the wiring check rejected it:

.. code-block:: text

   FAIL ptr_analyzer.sv: -      .rst_n          (core_rst_sync_n),
   FAIL ptr_analyzer.sv: +      .rst_n          (mgmt_rst_sync_n),

``make equiv-release`` ran once with the job of section 2, unchanged. The
job ``release_gated`` proved the synthesized netlist equal to the current
RTL in 31 s. The job ``release`` against the RTL of release 1.0 ended
INCONCLUSIVE (exit 2) when its 900 s of search ran out, with 101,044
compare points undecided, so the target failed. No setting was changed to
make it pass.

The sign-off bench (``signoff run --only bench -j 4``) ran on the same RTL.
It ended ``SIGNOFF PARTIAL``, with 14 of its 15 items passed and only
``run/test=burst_offset`` failing as listed (BENCH FAIL, 21 errors, first
at 774204.6 ns, as in run ``release_1_1_run2``). The report gives 708 s of
simulation for the seven runs, against 641 s in run ``release_1_1_run2``.
The run logs give each run's time below.

================  ==========  ============
Run               Verdict     Simulation
================  ==========  ============
``workload``      pass        102.3 s
``resets``        pass        115.6 s
``collisions``    pass        212.8 s
``ready``         pass        106.8 s
``burst``         pass        53.8 s
``burst_offset``  fail        51.1 s
``latency``       pass        67.9 s
================  ==========  ============

The change closes the proof unit by unit. The seven units each act as their
release 1.0 counterpart from reset with ``scan_en`` at 0, and the wiring
between them is that of release 1.0, so the design is covered by that
argument. The checker still does not prove the top with the units together,
and no single proof of the whole design was reached.

Not run: ``make equiv-release-broken``, whose fault cannot be told from the
good RTL while the whole-design proof has no answer; the steps of ``make
signoff``; and every sign-off check other than the bench, gate-level runs,
coverage and mutants among them.
