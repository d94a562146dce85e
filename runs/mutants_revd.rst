==========================================
Run record: revision D mutants (run 24)
==========================================

1 Design
========

Revision D is a low-power stepping of gusto-dpi with revision C's function. Its RTL in
``rtl/revd/`` replaces the files of the same names in ``rtl/``. Each history bank, the class map
and the table staging words run on clocks of their own, each behind an ICGx1 gate in the wrapper
``gusto_clock_gate``. The copy unit forms the bank enables (``history_clock_enable``) from
registers alone, and each enable must cover its bank's chip enable. The class map's gate
opens on a map write and the staging gate on a table write, and every new gate is held open by
``test_mode``. Changes 1 to 3 are written as plain logic in the copy unit, the event merge (grants
stop below four credits) and the core registers (the busy term of STATUS).

The bench and its cases are the same as for revision C. They run in revision C mode
(``+revision=C``) on revision D at both levels.

2 Runs
======

The mutant and coverage checks of the sign-off command were run on the RTL of 58598cb, the engine
on four cores and the top on two cores beside it.

::

   taskset -c 0-3 signoff run signoff/gusto_engine_revd.toml --only mutants,coverage -v --out /work/main/build/signoff/h_revd_mut_engine
   taskset -c 4-5 signoff run signoff/gusto_dpi_revd.toml --only mutants,coverage -v --out /work/main/build/signoff/h_revd_mut_top

Both checks passed at both levels. The figures of run 24 are given below. The bars are 26 of 30
mutants, 14 of 20 control mutants, and 90% of lines and of branches.

+--------------+-------------------+-----------------+-------------------------+------------------------+-----------------+
| Level        | Mutants           | Control mutants | Lines                   | Branches               | Time            |
+==============+===================+=================+=========================+========================+=================+
| gusto_engine | 29 of 30 (96.7 %) | 17 of 20 (85 %) | 98.51 % (1458 of 1480)  | 98.19 % (758 of 772)   | 324 s and 66 s  |
+--------------+-------------------+-----------------+-------------------------+------------------------+-----------------+
| gusto_dpi    | 28 of 30 (93.3 %) | 18 of 20 (90 %) | 98.51 % (1780 of 1807)  | 98.26 % (902 of 918)   | 597 s and 98 s  |
+--------------+-------------------+-----------------+-------------------------+------------------------+-----------------+

Some mutants were replaced in the draw. In the engine's draw, mutants 3, 12 and 15 were proved by
the command to change no output, and mutants 16 and 18 were set aside by its rule without proof.
Mutant 16 is release 1.0's engine mutant 15 (``fill != 0`` dropped from ``body_ready``), which the
own proof ``mutant_15`` covers. In the top's draw, mutant 18 and control mutant 99 were proved to
change no output.

Of the points that the runs did not reach, three are in revision D's files: the step into
PHASE_TAIL_START from the head (``gusto_copy_unit.sv`` line 744), the NEED arm of a window shift
without a step read (line 960) and the default read value of ``gusto_engine_ctrl.sv`` (line 215).

3 Survivors
===========

Each survivor is listed below with its change and what covers it. Mutant numbers are those of
each level's draw.

+------------+---------------------------------------------+-------------------------------------------------------+
| Mutant     | Change                                      | Covered by                                            |
+============+=============================================+=======================================================+
| engine 9   | ``u_ctrl.engine_hit`` stuck at 1            | Open, as in release 1.0. The engine's read data differ|
|            |                                             | only for a TABLE address, which the top sends to the  |
|            |                                             | engines as writes alone. No test can show it.         |
+------------+---------------------------------------------+-------------------------------------------------------+
| engine 98  | ``code_valid`` stuck at 0 in the logic of   | Proof ``mutant_98``. This is release 1.0's engine     |
|            | ``token_reason``, which sets the reason to  | mutant 98, and the decoder is the same in revision D. |
|            | FORMAT on every S_LITLEN step               |                                                       |
+------------+---------------------------------------------+-------------------------------------------------------+
| engine 99  | ``do_head_scan`` inverted in the clear of   | Open, as in release 1.0. Events are unchanged. A few  |
|            | ``root_known``                              | head bytes are scanned instead of skipped, which moves|
|            |                                             | SCANNED and SKIPPED and adds a few cycles, but the    |
|            |                                             | bench checks the counts against a floor and has no    |
|            |                                             | cycle bound for such copies.                          |
+------------+---------------------------------------------+-------------------------------------------------------+
| engine 109 | ``(phase == PHASE_TAIL) & do_rescan`` stuck | Proof ``mutant_109``, which fails on it (section 4.2).|
|            | at 1 in ``restart_done``                    | A bench test needs a core reset timed to a tail and a |
|            |                                             | later restart, which is a bench change.               |
+------------+---------------------------------------------+-------------------------------------------------------+
| top 1      | engine 1's ``cmd_valid`` stuck at 1 in      | Proof ``mutant_01``. The command queue is the same in |
|            | ``used_next`` of the command queue          | revision D.                                           |
+------------+---------------------------------------------+-------------------------------------------------------+
| top 4      | engine 0's ``queue_mask[2][9]`` inverted in | Proof ``mutant_04``. The table build is the same in   |
|            | the clear of the table build                | revision D.                                           |
+------------+---------------------------------------------+-------------------------------------------------------+
| top 101    | ``u_core_regs.engine_hit`` stuck at 1       | Open, as in release 1.0. The AHB slave's decode       |
|            |                                             | refuses every address where the mutant's decode       |
|            |                                             | differs. Change 3's busy term reads only the low byte |
|            |                                             | of an engine address and leaves this unchanged.       |
+------------+---------------------------------------------+-------------------------------------------------------+
| top 104    | engine 1's ``low_waiting`` stuck at 0       | Proof ``mutant_104``, which fails on it (section 4.2).|
|            |                                             | No bench case is known that turns it into a changed   |
|            |                                             | event.                                                |
+------------+---------------------------------------------+-------------------------------------------------------+

Mutant 109 lets a restart end whenever ``tail_left`` is 1. Within a body the last byte of a tail
lies in the front word or the word before it, which the recent buffer holds, so it is rescanned in
that same cycle and the mutant changes nothing. ``tail_left`` has no reset, however. A core reset
in a tail's start cycle or during its rescan can leave it at 1, and the next restart then ends in
its start cycle without rescanning its tail. The matcher goes on from the root, and a pattern that
spans the restart point is missed. The bench's reset runs are not timed to a tail.

Mutant 104 lets the source flag check run on a low window word in the cycle in which its read back
is requested, with the flags of the word held before. The check is made again in the next cycle unless the head
scan produces a byte then, so a wrong verdict needs a copy whose head can go on from the high word
while the low word is being read.

4 Own proofs
============

4.1 Clock gate enables
----------------------

The draw reached the new gates twice. Engine mutant 15 holds the class map gate's test enable at
1, which only keeps the map clock running, and the command proved that it changes no output. Top
mutant 15 inverts engine 1's clock at the CLK pin of history bank 1's gate and was caught by
``test=random1``. No mutant of ``history_clock_enable`` or of the staging gate's enable was drawn.
Three own proofs therefore check that each new gate is open in every cycle in which the logic
behind it loads. They are listed below.

+--------------------+------------------------------+------------------------------------+-------------------------------+
| Proof              | Gate                         | Enable is high whenever            | Fault twin                    |
+====================+==============================+====================================+===============================+
| enable_banks       | ``u_bank0_gate``,            | the bank's ``ce`` is high, in the  | skip phase dropped from the   |
|                    | ``u_bank1_gate``             | real ``gusto_scan``                | bank enables                  |
+--------------------+------------------------------+------------------------------------+-------------------------------+
| enable_class_map   | ``u_map_gate``               | the map's flops load               | gate opened for even groups   |
|                    |                              |                                    | only                          |
+--------------------+------------------------------+------------------------------------+-------------------------------+
| enable_staging     | ``u_stage_gate``             | a staging word loads (a table      | gate opened for word 7 only   |
|                    |                              | write of words 0 to 6)             |                               |
+--------------------+------------------------------+------------------------------------+-------------------------------+

Each check is made in every state, so induction needs depth 1. The macros are black boxes with free
read data, every input is free, and the gate cells are replaced by a stand-in that never closes,
since the checks look at the enable nets alone. That the gate cell passes its clock when enabled is
the subject of ``mutant_17``.

4.2 Survivors of revision D
---------------------------

Two own proofs cover the new survivors of the copy unit. Each checks a rule on the unchanged copy
unit with every input free, a reset in the first cycle and all flops at zero, and its fault twin is
the mutant itself.

* ``mutant_104`` checks that the copies of the window state kept for the flag check
  (``low_waiting``, ``high_waiting``, ``low_arriving``, ``high_arriving`` and ``low_even``) equal
  their originals after the first clock, and that a flag check never runs on a window word that is
  waiting for its read back. On the mutant it fails four cycles after reset, with a flag check on a
  low word that has not been read.
* ``mutant_109`` checks that every restart rescans exactly its tail length in bytes before it
  ends. On the mutant it fails 16 cycles after reset, where a second reset in a tail's start cycle
  leaves ``tail_left`` at 1 and the next restart of one byte ends at once.

4.3 Results
-----------

``make formal FORMAL_BUILD=/work/main/build/h_formal_revd`` was run on four cores and took 368 s.
All eleven proofs held and all eleven fault twins failed, with the results below. The first six
proofs are those of release 1.0, whose modules are the same in revision D.

+------------------+-----------------------+------------------------+-------+-----------+------------------+
| Proof            | Covers                | Engine                 | Depth | Run time  | Fault twin       |
+==================+=======================+========================+=======+===========+==================+
| mutant_01        | top 1                 | abc pdr                | none  | 42 s      | fails at step 5  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_04        | top 4                 | smtbmc z3, k-induction | 3     | 20 s      | fails at step 1  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_15        | engine 16, set aside  | smtbmc z3, k-induction | 2     | 16 s      | fails at step 3  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_17        | gate wrapper          | smtbmc z3, k-induction | 4     | under 1 s | fails at step 1  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_23        | gate wrapper          | smtbmc z3, k-induction | 4     | under 1 s | fails at step 1  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_98        | engine 98             | smtbmc z3, k-induction | 4     | 268 s     | fails at step 5  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| enable_banks     | bank gates            | smtbmc z3, k-induction | 1     | 4 s       | fails at step 6  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| enable_class_map | class map gate        | smtbmc z3, k-induction | 1     | under 1 s | fails at step 0  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| enable_staging   | staging gate          | smtbmc z3, k-induction | 1     | under 1 s | fails at step 1  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_104       | top 104               | smtbmc z3, k-induction | 2     | 2 s       | fails at step 4  |
+------------------+-----------------------+------------------------+-------+-----------+------------------+
| mutant_109       | engine 109            | smtbmc z3, k-induction | 2     | 2 s       | fails at step 16 |
+------------------+-----------------------+------------------------+-------+-----------+------------------+

5 Not run or open
=================

* Engine mutants 9 and 99 and top mutant 101 stay open for the reasons of section 3. None of them
  has an own proof.
* Mutants 104 and 109 are shown only by own proofs. The sign-off command still counts them as
  survivors, and bench tests for them need a bench change.
* Only the mutant and coverage checks were run for this record. The other checks of the sign-off
  command, gatesim among them, were not run.
