====================================================================
Run record: mutants and coverage on revision E's RTL (run 30)
====================================================================

1 Design
========

Revision E is the 1.0 GHz speed grade of gusto-dpi, with exactly revision D's cycle behaviour.
Its changed modules are in ``rtl/reve/`` and take the place of revision D's files of the same
names (``designs/gusto_engine_reve.json`` and ``designs/gusto_dpi_reve.json``). The bench and its
cases are those of revision D, run in revision C mode at both levels.

Because the cycle behaviour must not change, revision E has a check that revision D lacked. The
lockstep comparison (``tests/lockstep/lockstep.sh``) runs revision E and revision D side by side
behind one ``gusto_dpi`` wrapper and compares every port of the top and of both engines in every
cycle. It runs the twelve bench runs and the random cases of four seeds, once with all flops
filled with zeros (compared strictly) and once with ones (payloads compared under their valids),
40 runs in all.

2 Mutant check
==============

The mutant check of the sign-off command was run on revision E's RTL at both levels, with the
results in ``build/signoff_try/eng_reve_rtl`` (engine) and ``build/signoff_try/dpi_reve_rtl``
(top). The input hashes of both reports match the RTL of commit 0955112, which this record
covers. The lock, design, bench and coverage checks of the same runs passed. The counts from
each ``report.json`` and ``mutants/mutants.csv`` are given below.

+--------------+-------------------+-----------------+--------------------------------+-----------+---------+
| Level        | Mutants           | Control mutants | Replaced in the draw           | Survivors | Time    |
+==============+===================+=================+================================+===========+=========+
| gusto_engine | 27 of 30 (90 %)   | 18 of 20 (90 %) | 3, 13, 16, 17 and 28 proved,   | 5         | 190.0 s |
|              |                   |                 | 18 set aside                   |           |         |
+--------------+-------------------+-----------------+--------------------------------+-----------+---------+
| gusto_dpi    | 27 of 30 (90 %)   | 18 of 20 (90 %) | 20 and 100 proved              | 5         | 260.5 s |
+--------------+-------------------+-----------------+--------------------------------+-----------+---------+

The thresholds as the logs state them are 85 % for all mutants and 70 % for control mutants:

::

   all      pass  90 % (at least 85), 27 of 30 caught (5 others proved equivalent, 1 set aside)
   control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The coverage check of the same runs reached 98.65 % of lines and 98.29 % of branches on the
engine, and 98.79 % and 98.45 % on the top.

3 Survivors
===========

Each survivor was first applied to a copy of revision E and run through the lockstep
comparison. A survivor that the comparison did not catch was then either proved to change no
output, or given directed stimulus. Mutant numbers are those of each level's draw. The engine's
mutants act on ``u_engine0``, and the top's on the engine named in the table.

+------------+--------------------------------------------+-------------------------------------+-----------------------+
| Mutant     | Change                                     | Shown or proved by                  | Result                |
+============+============================================+=====================================+=======================+
| engine 4   | ``code_copy_n[14]`` stuck at 0, so         | Lockstep with directed cases        | Caught, section 4.2   |
|            | ``code_bits[14]`` reads 1                  | (``LOCKSTEP_CASES=directed``)       |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| engine 25  | ``fine_select[2]`` stuck at 1 in the       | Lockstep, ``formats.fill0``         | Caught                |
|            | source flag rotate                         |                                     |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| engine 27  | ``token_extra[2]`` inverted in every       | Proof ``mutant_reve_27``            | Changes no output     |
|            | S_DIST_EXTRA cycle without a step          |                                     |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| engine 100 | ``do_head_scan`` inverted in the clear of  | Lockstep, ``formats.fill0``         | Caught                |
|            | ``root_known``                             |                                     |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| engine 108 | ``code_class`` stuck at 1 where a length   | Proof ``mutant_reve_108``           | Changes no output     |
|            | token sets ``token_flag``                  |                                     |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| top 2      | engine 1's ``cmd_valid`` stuck at 1 in     | Proof ``mutant_01``, as top 1 of    | Changes no output     |
|            | ``used_next`` of the command queue         | revision D (same file)              |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| top 5      | engine 0's ``queue_mask[41]``              | Proof ``mutant_reve_05``            | Changes no output     |
|            | (``queue_mask[2][9]``) inverted in the     |                                     |                       |
|            | clear                                      |                                     |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| top 7      | engine 1's class map ``read_line[58]``     | Lockstep, ``workload.fill1``, and   | Caught, section 4.2   |
|            | stuck at 1                                 | directed cases                      |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| top 102    | ``u_core_regs.engine_hit`` stuck at 1      | Proof ``mutant_reve_102``           | Changes no output     |
+------------+--------------------------------------------+-------------------------------------+-----------------------+
| top 104    | engine 1's ``low_waiting`` stuck at 0      | Lockstep, ``formats.fill0``, and    | Caught                |
|            |                                            | proof ``mutant_reve_104``           |                       |
+------------+--------------------------------------------+-------------------------------------+-----------------------+

Engine mutant 100 is the mutant that stayed open as engine mutant 99 in release 1.0 and in
revision D, and top mutant 104 is revision D's top mutant 104. Both change which bytes of a copy
are scanned and when, which the bench does not check to the cycle and the comparison does.

Engine mutant 4 forces the last bit of a 15-bit literal or length code to 1 before the compare
against the limit of length 15. The compare is unchanged whenever that limit is even, and it is
even for every complete code and for every code without a 15-bit code. The table build refuses
only over-subscribed codes, so an incomplete literal code with an odd number of 15-bit codes
decodes its last 15-bit code as an unused code point (FORMAT). No case in ``tests/cases`` has
such a code.

Top mutant 7 ORs class map group 58 (bytes 0xE8 to 0xEB) into every lookup of engine 1. Every
pattern set of ``tests/cases`` leaves that group at zero, so the mutant changes nothing once the
map is loaded.

Engine mutant 27 changes ``token_extra`` only while the decoder waits for the extra bits of a
distance. A step loads the extra value again, so the changed value leaves only behind a SLOW
token, where the symbol resolve puts it into the distance of the SLOW command or the byte of the
END command that follows. The copy unit keeps neither. Engine mutant 108 gives a length token the
flag of the token before, and the symbol resolve reads the flag only behind a distance token,
which sets it in the same step.

Top mutant 102 makes the core register decode send a read that no other term claims to an
engine instead of reporting an error. The AHB slave refuses every such read, and the register
crossing hands the core only the reads that the slave has passed.

4 Lockstep runs
===============

4.1 Mutant mode
---------------

``lockstep.sh`` has a mode ``mutant NAME``, which applies one survivor as a source edit
(``tests/lockstep/lockstep_mutants.py``) to the snapshot of ``rtl/reve`` and builds it against
revision D. Both engines are built from one source, so each edit acts only where a flag set from
the instance path (``%m``) is high, and each run prints the instance where it acts. Runs start
in the order of the run list and no run starts after the first difference. Each mutant was run
as below, three jobs at a time.

::

   LOCKSTEP_BUILD=/work/main/build/reve/h_mut/NAME LOCKSTEP_JOBS=3 bash tests/lockstep/lockstep.sh mutant NAME

The results are given below. A run that differs stops at the first difference, which is quoted.

+------------+---------+-----------------------------------------------------------------------+--------+
| Mutant     | Result  | First difference, or runs compared                                    | Time   |
+============+=========+=======================================================================+========+
| engine 4   | missed  | 40 runs, 4,383,468 core cycles compared                               | 253 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| engine 25  | caught  | ``formats.fill0``, core cycle 99549: ``u_engine0.cfg_rdata`` reve     | 64 s   |
|            |         | 0x1df, revd 0x1e0                                                     |        |
+------------+---------+-----------------------------------------------------------------------+--------+
| engine 27  | missed  | 40 runs, 4,383,468 core cycles compared                               | 243 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| engine 100 | caught  | ``formats.fill0``, core cycle 69212: ``u_engine0.ev_valid`` reve 0x0, | 70 s   |
|            |         | revd 0x1                                                              |        |
+------------+---------+-----------------------------------------------------------------------+--------+
| engine 108 | missed  | 40 runs, 4,383,468 core cycles compared                               | 239 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| top 2      | missed  | 40 runs, 4,383,468 core cycles compared                               | 246 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| top 5      | missed  | 40 runs, 4,383,468 core cycles compared                               | 235 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| top 7      | caught  | ``workload.fill1``, core cycle 112: ``u_engine1.cfg_rdata`` reve      | 158 s  |
|            |         | 0x1f1f1f1f, revd 0x0                                                  |        |
+------------+---------+-----------------------------------------------------------------------+--------+
| top 102    | missed  | 40 runs, 4,383,468 core cycles compared                               | 247 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| top 104    | caught  | ``formats.fill0``, fabric cycle 19694: ``u_engine1.ev_valid`` reve    | 66 s   |
|            |         | 0x1, revd 0x0                                                         |        |
+------------+---------+-----------------------------------------------------------------------+--------+

The three runs started first were ``workload``, ``formats`` and ``copies`` with zeros, and the
table quotes the first of them in the run list that differed. ``copies.fill0`` also differed for
engine mutants 25 and 100 and top mutant 104, each on an event or ``in_ready`` of its engine.
Engine mutant 25 adds the flags of lanes two places ahead to the source flag check, so a clean
source group is taken as flagged and its bytes are scanned. Its first difference is a counter
read (SCANNED or SKIPPED) of engine 0. Top mutant 7's catch in ``workload.fill1`` comes from the
fill, which sets group 58 to ones before the bench loads the map. The engine's read data differ
under ``cfg_ready`` in an access made before the load, which the top does not pass on.

The existing modes are unchanged. The fault mode, run last on the final script, still catches
its head slip:

::

   LOCKSTEP_BUILD=/work/main/build/reve/h_mut/fault_mode bash tests/lockstep/lockstep.sh fault
   LOCKSTEP PASS head slip caught by copies workload                                  (56 s)

4.2 Directed cases
------------------

With ``LOCKSTEP_CASES=directed`` the mutant mode runs only the random cases, built by
``tests/lockstep/lockstep_cases.py`` into the build folder. Each case is the random case of its
seed with one more pattern, ``caf\xe9`` (match ID 0x0CAF), which gives byte 0xE9 a class, and
three interleaved pairs of bodies at its end, so that each engine takes one body of each pair.
The bodies are listed below.

+------------------------------+-----------------------------------------------------------------+
| Body                         | Content                                                         |
+==============================+=================================================================+
| Last 15-bit code             | One dynamic block whose literal code is incomplete: "a" on 1    |
|                              | bit, end of block on 2 bits and "b" on 15 bits, then 40 to 160  |
|                              | bytes of "a" and "b". The limit of length 15 is odd.            |
+------------------------------+-----------------------------------------------------------------+
| Latin-1 text                 | 200 to 600 bytes of words with bytes 0xE8 to 0xEB, in a fixed   |
|                              | or dynamic block, raw or zlib                                   |
+------------------------------+-----------------------------------------------------------------+

Revision E without a mutant (``mutant none``) passes on these cases, and both mutants are
caught, with the results below. Each run was made as follows.

::

   LOCKSTEP_CASES=directed LOCKSTEP_BUILD=/work/main/build/reve/h_mut/NAME_directed bash tests/lockstep/lockstep.sh mutant NAME

+------------+---------+-----------------------------------------------------------------------+--------+
| Mutant     | Result  | First difference, or runs compared                                    | Time   |
+============+=========+=======================================================================+========+
| none       | pass    | 16 runs, 1,238,410 core cycles compared                               | 121 s  |
+------------+---------+-----------------------------------------------------------------------+--------+
| engine 4   | caught  | ``random1.seed101.fill0``, fabric cycle 23550: ``u_engine0.in_ready`` | 61 s   |
|            |         | reve 0x1, revd 0x0                                                    |        |
+------------+---------+-----------------------------------------------------------------------+--------+
| top 7      | caught  | ``random1.seed101.fill0``, core cycle 1531: ``u_engine1.cfg_rdata``   | 57 s   |
|            |         | reve 0x1a00, revd 0x0                                                 |        |
+------------+---------+-----------------------------------------------------------------------+--------+

Top mutant 7's first difference in the directed runs is again the read data port of engine 1,
while the class map is loaded. To show the events as well, ``tests/lockstep/mutant_bench.sh``
builds the plain bench on the same sources and runs it on the same cases, with zeros.

::

   LOCKSTEP_BUILD=/work/main/build/reve/h_mut/NAME_directed bash tests/lockstep/mutant_bench.sh

Without a mutant all 8 runs pass, and with either mutant all 8 fail. The first failure of each
mutant is given below.

::

   engine 4  random1.seed101: BENCH FAIL: events: event mismatch on flow 0x5a01 (time 47155.500 ns, core edge 47142, cycle 47155)
               received 216804c000000001 (SLOW_PATH reason=3 engine=0 flow=0x5a01 offset=1)
               expected 3168040000000040 (BODY_END matches=0 engine=0 flow=0x5a01 offset=64)
   top 7     random1.seed101: BENCH FAIL: events: event mismatch on flow 0x18d7 (time 34035.500 ns, core edge 34022, cycle 34035)
               received 24635d800000030e (SLOW_PATH reason=6 engine=1 flow=0x18d7 offset=782)
               expected 10635e8040000139 (MATCH id=0xa010 engine=0 flow=0x18d7 offset=313)

Flow 0x5a01 is a body with the last 15-bit code, which the mutant ends as an unused code point.
The plain builds took 65 s to 71 s, and the three runs of the script 82 s to 114 s.

5 Own proofs
============

Five own proofs were added to ``make formal`` for revision E (``FORMAL_REVE`` in
``formal/formal.mk``, also run alone by ``make formal-reve``). The sources are written by
``formal/make_reve.py``. Each proof must hold on its subject and its fault twin must fail. All
flops start at zero, as in the sign-off mutant check.

* ``mutant_reve_27`` and ``mutant_reve_108`` are miters of revision E's decoder and the symbol
  resolve, wired as in ``gusto_inflate`` (``formal/decode_front_reve.sv``), against the same pair
  with the mutant. They compare the outputs to the bit window and the code table SRAM in every
  cycle, and each command with ``push`` in the fields that the copy unit keeps for its kind (the
  byte of a literal, the length and distance of a copy, the byte of a SLOW command, and no field
  of an END). Every register except those the mutant changes is compared too, and those wherever
  a later stage reads them. A fault on the extra value or the flag is reached only after the
  table build of a block, and a bounded check of 20 steps (smtbmc z3) did not reach it. The fault
  twin of both proofs is therefore an early one: a header cut short reported as FORMAT.
* ``mutant_reve_05`` is ``mutant_04`` on revision E's table build, which adds the ``room`` input
  and the derive enables and keeps the match queue of release 1.0.
* ``mutant_reve_102`` has two parts. The fabric part proves on the AHB slave, the fabric side of
  the register crossing and the fabric view of the core reset that every read held for the core
  while ``request`` is high lies in the map of the core decode. The core part is a miter of the
  core registers against the mutant, with every input free, every read start assumed to lie in
  that map, and every output compared in every cycle. The crossing loads its held access only
  while ``request`` is low and drops ``request`` only after the core has taken the access. The
  faults are a class map read decoded as an error, and a table read passed by the AHB slave.
* ``mutant_reve_104`` keeps revision D's flag check rules (``formal/flag_check_rules.sv``) on
  revision E's copy unit, which takes its selects in per-lane copies. Its fault is the mutant.

The fabric part of ``mutant_reve_102`` first failed with the core reset view as a free input. A
view that is high for one fabric cycle lets the AHB slave start a read whose error it has already
answered, and that read can then go out later with the address of a transfer that the slave
refused. The reset synchronizer of ``gusto_dpi`` holds the view for at least two fabric edges,
so the proof takes the view through the same synchronizer, and it holds.

``make formal-reve FORMAL_BUILD=/work/main/build/reve/h_mut/formal_run`` took 288 s, and every
proof held and every fault failed. ``mutant_01`` was run alone with the commands of ``make
formal`` (``build/reve/h_mut/formal01``, 39 s). The results are listed below, with the run time
of each task as sby reports it.

+------------------------+------------+------------------------+-------+-----------+-----------------+
| Proof                  | Covers     | Engine                 | Depth | Run time  | Fault twin      |
+========================+============+========================+=======+===========+=================+
| mutant_01              | top 2      | abc pdr                | none  | 39 s      | fails at step 5 |
+------------------------+------------+------------------------+-------+-----------+-----------------+
| mutant_reve_05         | top 5      | smtbmc z3, k-induction | 3     | 18 s      | fails at step 1 |
+------------------------+------------+------------------------+-------+-----------+-----------------+
| mutant_reve_27         | engine 27  | smtbmc z3, k-induction | 4     | 116 s     | fails at step 3 |
+------------------------+------------+------------------------+-------+-----------+-----------------+
| mutant_reve_102 fabric | top 102    | abc pdr                | none  | under 1 s | fails at step 6 |
+------------------------+------------+------------------------+-------+-----------+-----------------+
| mutant_reve_102 core   | top 102    | abc pdr                | none  | 5 s       | fails at step 2 |
+------------------------+------------+------------------------+-------+-----------+-----------------+
| mutant_reve_104        | top 104    | smtbmc z3, k-induction | 2     | 3 s       | fails at step 4 |
+------------------------+------------+------------------------+-------+-----------+-----------------+
| mutant_reve_108        | engine 108 | smtbmc z3, k-induction | 3     | 138 s     | fails at step 3 |
+------------------------+------------+------------------------+-------+-----------+-----------------+

6 Revision E at 5ac7af6
=======================

Commit 5ac7af6, made while these runs were under way, rewrote parts of revision E's copy unit and
decoder so that Icarus elaborates them (35 lines in two files). The runs above used 0955112's
files, as the source hashes in their logs show. The checks of the five survivors in those files
were repeated on 5ac7af6 with the same commands, and gave the same results.

+-------------------------------+----------------------------------------------------------+--------+
| Check on 5ac7af6              | Result                                                   | Time   |
+===============================+==========================================================+========+
| ``make formal-reve``          | Every proof held and every fault failed, at the same     | 296 s  |
|                               | steps as on 0955112                                      |        |
+-------------------------------+----------------------------------------------------------+--------+
| Lockstep, engine mutant 25    | Caught, same first difference                            | 68 s   |
+-------------------------------+----------------------------------------------------------+--------+
| Lockstep, engine mutant 100   | Caught, same first difference                            | 66 s   |
+-------------------------------+----------------------------------------------------------+--------+
| Lockstep, top mutant 104      | Caught, same first difference                            | 68 s   |
+-------------------------------+----------------------------------------------------------+--------+
| Lockstep, engine mutant 27    | Missed, 40 runs, 4,383,468 core cycles compared          | 262 s  |
+-------------------------------+----------------------------------------------------------+--------+
| Lockstep, engine mutant 108   | Missed, 40 runs, 4,383,468 core cycles compared          | 282 s  |
+-------------------------------+----------------------------------------------------------+--------+

The sign-off command's mutant check was not run on 5ac7af6, so its draw there is not known.

7 Not run or open
=================

* The sign-off command still counts all ten as survivors. The directed cases cannot enter its
  runs, because the bench and ``tests/cases`` are locked, so engine mutant 4 and top mutant 7 are
  shown only through ``lockstep.sh`` and ``mutant_bench.sh`` with cases written to the build
  folder. No case was added to ``tests/cases``.
* Each lockstep edit is the source form of the sign-off command's description of the mutant. The
  mutated netlist of the command was not simulated.
* The fault twins of ``mutant_reve_27`` and ``mutant_reve_108`` lie on an early path and not on
  the extra value or the flag, because a bounded check of 20 steps did not get past the table
  build of a block.
* ``mutant_reve_27`` and ``mutant_reve_108`` compare commands in the fields that the copy unit
  keeps. That the copy unit reads an END's reason only as ``slow_reason`` in PHASE_SLOW is taken
  from its source and not proved.
* ``mutant_reve_102`` does not model the core side of the register crossing. The acknowledge is
  a free input, and that the core samples the held access only while it is stable is taken from
  the crossing's handshake.
* Top mutant 7's catch in the random runs needs the fill with ones. Without the directed cases
  it changes nothing once the class map is loaded.
* ``make formal`` was not run as a whole. Its revision E part was run as ``make formal-reve``,
  and ``mutant_01`` alone.
* Only the mutant check's results were read for this record. Gatesim and the later checks of
  the sign-off command were not run.
