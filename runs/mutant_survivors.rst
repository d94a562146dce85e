===========================================
Run record: mutant survivors of release 1.0
===========================================

1 Cause
=======

Release 1.0 met the mutant bars with survivors left at both levels. In the engine's draw these
were mutants 9, 15, 17 and 19, and control mutants 98, 99, 102 and 103. In the top's draw they were
mutant 23 (engine 1's clock gate never closes) and control mutant 101, and in revision B also
control mutants 104 and 106. Mutants 1 and 4 of the top were already covered by the own proofs
of ``make formal``.

Some of them change behaviour that the bench never reached: a length code right after the codes
without extra bits, distance codes of 11 bits, and a match whose string starts before a skippable
copy from an unflagged source word. Others change nothing that leaves the engine, or show only on
the gated clock, which no port carries. The sign-off command's own equivalence check did not
decide them within its time.

2 Changes
=========

The bench already holds the twelve runs that the sign-off command allows, so the new checks sit
inside existing runs.

* ``test=formats`` ends with four directed raw DEFLATE bodies on each engine alone, over a table
  with the one pattern "abcd". They are a block whose symbol 265 takes the first 13-bit code past
  the codes without extra bits, two bodies of eight blocks whose distance codes 0 and 4 are 11
  bits long (the one with distance 5 must take at least one cycle more per block, gusto-dpi
  Specification, section 2.1), and a skippable copy whose second byte ends "abcd" started by the
  literals before it.
* ``test=both_resets`` ends in shift mode. Both resets are asserted, ``scan_en`` and
  ``test_mode`` are held at 1 for 64 core cycles, both resets are released, the tables are loaded
  again and the traffic case runs once more.

The first form of the shift-mode check counted each engine's gated clock through a probe bound
into the clock gate cells. It caught engine mutant 17 and top mutant 23, but the sign-off
command's design check refuses a bench that reaches inside the design:

::

   FAIL  design       13 of 14 items passed, 10 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/gusto_dpi_tb.sv:1348 bind ICGx1_ASAP7_75t_R

The probe was therefore removed, and the clock gate is checked by own proofs instead.

Four own proofs were added to ``make formal``, each with a fault twin that must fail.

* ``mutant_15`` proves on the unchanged ``gusto_inflate`` that the bit window is empty whenever
  the decoder is in S_IDLE. The decoder reads ``body_ready`` only there, so dropping ``fill != 0``
  from it changes nothing. The SRAM is a black box with free read data, and every input is free.
  Its fault feeds ``body_ready`` from ``window_done`` alone.
* ``mutant_98`` is a miter of the decoder and the symbol resolve, wired as in ``gusto_inflate``,
  against the same pair with the mutant. Outputs to the bit window and the SRAM must agree in
  every cycle, the command fields whenever ``push`` is high, and every register except
  ``token_reason``, ``a_reason`` and ``b_byte`` in every cycle. Its fault reports a header cut
  short as FORMAT.
* ``mutant_17`` and ``mutant_23`` prove on the unchanged gate wrapper, with the cell model's
  latch and free clock, enable and test_mode, that the gated clock stops without an enable in
  functional mode (gusto-dpi Specification, section 4.3) and runs on every edge while test_mode is
  high (Integration Notes, section 7.2). Their faults are the mutants themselves: the test enable
  inverted at SE, and SE held at 1. Both engines are instances of one ``gusto_engine`` with a
  wrapper each, so the check of the wrapper covers engine 1.

The results of ``make formal FORMAL_BUILD=build/h_mutants/formal_final`` are listed below.

+-----------+------------------------------+------------------------+-------+-----------+-----------------+
| Proof     | Mutant                       | Engine                 | Depth | Run time  | Fault twin      |
+===========+==============================+========================+=======+===========+=================+
| mutant_15 | engine 15, changes no output | smtbmc z3, k-induction | 2     | 15 s      | fails at step 3 |
+-----------+------------------------------+------------------------+-------+-----------+-----------------+
| mutant_17 | engine 17, shown by the gate | smtbmc z3, k-induction | 4     | under 1 s | fails at step 1 |
+-----------+------------------------------+------------------------+-------+-----------+-----------------+
| mutant_23 | top 23, shown by the gate    | smtbmc z3, k-induction | 4     | under 1 s | fails at step 1 |
+-----------+------------------------------+------------------------+-------+-----------+-----------------+
| mutant_98 | engine 98, changes no output | smtbmc z3, k-induction | 4     | 308 s     | fails at step 5 |
+-----------+------------------------------+------------------------+-------+-----------+-----------------+

3 Mutants
=========

Each mutant is listed below with what closed it or why it stays open.

+---------------+---------------------------------------------+-----------------------------------------------------+
| Mutant        | Change                                      | Closed by                                           |
+===============+=============================================+=====================================================+
| engine 9      | ``u_ctrl.engine_hit`` stuck at 1            | Open. The engine's read data differ only for a      |
|               |                                             | TABLE address, which the top sends to the engines   |
|               |                                             | as writes alone, and the top takes engine read data |
|               |                                             | only for reads. No test can show it.                |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 15     | ``fill != 0`` stuck at 0 in ``body_ready``  | Proof ``mutant_15``                                 |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 17     | test enable inverted at the gate's SE pin   | Proof ``mutant_17``, which fails on it              |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 19     | a code bit stuck at 0 in ``lit_short``      | ``test=formats``, body with symbol 265 on a 13-bit  |
|               |                                             | code                                                |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 98     | ``token_reason`` set to FORMAT on every     | Proof ``mutant_98``                                 |
|               | S_LITLEN step                               |                                                     |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 99     | ``do_head_scan`` inverted in the clear of   | Open. The copy unit then forgets the root state     |
|               | ``root_known``                              | while a copy waits for its first step, and scans a  |
|               |                                             | few head bytes instead of skipping them. Events are |
|               |                                             | unchanged. SCANNED and SKIPPED shift by those bytes |
|               |                                             | and the copy takes a few cycles more, but the head  |
|               |                                             | may run on in any case, so the counts are checked   |
|               |                                             | against a floor, and no cycle bound covers copies   |
|               |                                             | whose distance changes.                             |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 102    | ``dist_below[10]`` stuck at 1 in            | ``test=formats``, 11-bit distance codes timed       |
|               | ``dist_code_class``                         |                                                     |
+---------------+---------------------------------------------+-----------------------------------------------------+
| engine 103    | ``load`` stuck at 1 for                     | ``test=copy_rate``, by its check of the engine      |
|               | ``current_skippable``                       | counts                                              |
+---------------+---------------------------------------------+-----------------------------------------------------+
| top 23        | engine 1's gate test enable stuck at 1      | Proof ``mutant_23``, which fails on it              |
+---------------+---------------------------------------------+-----------------------------------------------------+
| top 101       | ``u_core_regs.engine_hit`` stuck at 1       | Open. Every address that reaches the core registers |
|               |                                             | has passed the AHB slave's decode, which refuses    |
|               |                                             | the addresses where the mutant's decode differs.    |
|               |                                             | No test can show it.                                |
+---------------+---------------------------------------------+-----------------------------------------------------+
| top 104 (B)   | ``low_waiting`` stuck at 0                  | Open. Revision B's source flag check may then read  |
|               |                                             | a window word that is still being fetched. No case  |
|               |                                             | has been found that turns this into a missed match. |
+---------------+---------------------------------------------+-----------------------------------------------------+
| top 106 (B)   | ``report_limit == 63`` stuck at 1           | ``test=copy_rate`` in revision B mode, and the      |
|               |                                             | directed copy body of ``test=formats``              |
+---------------+---------------------------------------------+-----------------------------------------------------+

The sign-off command names mutant 19 as ``g_length[10].code[2]``, but the cell it changes is in
the comparator of 13-bit codes, which reads the same window bit. A body on a 10-bit code did not
show it, and the 13-bit body does.

4 Mutant runs
=============

The mutant check was run on each level with ``--only mutants`` on the working tree, which also
holds the bench's busy-bit run and the engine count check of ``test=copy_rate``. The figures before
are those of release 1.0, and the figures with the probe are those of the first form of the
shift-mode check. The counts are given below.

+-------------------------+--------------------+--------------------+--------------------+--------+
| Level                   | Release 1.0        | With the probe     | Now                | Time   |
+=========================+====================+====================+====================+========+
| gusto_engine            | 26 of 30, 16 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | 294 s  |
+-------------------------+--------------------+--------------------+--------------------+--------+
| gusto_dpi               | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 | 383 s  |
+-------------------------+--------------------+--------------------+--------------------+--------+
| gusto_dpi, revision B   | 26 of 30, 17 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | 446 s  |
+-------------------------+--------------------+--------------------+--------------------+--------+

The survivors now are engine mutants 9, 15, 17, 98 and 99, top mutants 1, 4, 23 and 101, and in
revision B also 104. Every level stays above the bars of 26 of 30 and 14 of 20. The design and
bench checks passed at both levels on the same bench (16 of 16 and 15 of 15 bench items).

5 Unchecked or open
===================

* Engine mutants 9 and 99, top mutant 101 and revision B's mutant 104 stay open for the reasons of
  section 3. None of them has an own proof.
* Mutants 17 and 23 are shown only by the own proofs of the gate. The sign-off command still counts
  them as survivors.
* The gate-level runs (gatesim) with the new checks, and the engine's revision B draw, were made
  in run 23 (release 1.1): gatesim passed at every level, and the engine's revision B draw caught
  27 of 30 and 17 of 20.
