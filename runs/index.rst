==============
gusto-dpi Runs
==============

1 Table of runs
===============

The runs that decided something are listed below, newest last. Slack is setup slack at SS
(0.63 V, 100 C) with 5% derate on cells and nets, 10% on the SRAM macros, the specification's
uncertainties and ideal clocks. Hold, overflow and DRC are not measured before the clock tree
and routing, so those columns say "not run". The RTL column gives the commit whose RTL was built;
"work tree" marks a run on changes that were committed later in a changed form.

+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| Run | RTL         | Level        | Stage reached   | WNS ps  | TNS ps  | Hold     | Overflow | DRC      | Cells     | Cell area um2     |
+=====+=============+==============+=================+=========+=========+==========+==========+==========+===========+===================+
| 1   | work tree   | gusto_engine | synthesis,      |         |         | not run  | not run  | not run  | 61,144    | 7,032             |
|     | of 0b0c6a7  |              | -noabc          |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 2   | work tree   | gusto_engine | synthesis,      |         |         | not run  | not run  | not run  | 48,467    | 5,684             |
|     | of 0b0c6a7  |              | default ABC     |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 3   | work tree   | gusto_engine | placement,      | -267.8  | -385.8  | not run  | not run  | not run  | 53,058    | 6,635             |
|     | before      |              | ABC_AREA=1,     |         | ns      |          |          |          |           |                   |
|     | b434490     |              |                 |         |         |          |          |          |           |                   |
|     |             |              | stopped         |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 4   | work tree   | gusto_engine | placement       | -0.7    | -0.7    | not run  | not run  | not run  | 49,182    | 6,558             |
|     | before      |              |                 |         |         |          |          |          |           |                   |
|     | b434490     |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 5   | 4cc92fa     | gusto_engine | placement       | +20.0   | 0       | not run  | not run  | not run  | 42,309    | 5,793.9           |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 6   | 4cc92fa     | gusto_dpi    | placement       | +46.0   | 0       | not run  | not run  | not run  | 5,250     | 739.1             |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 7   | 4cc92fa     | gusto_engine | clock tree,     | -60 to  | 2,189   | not run  | not run  | not run  | 43,012    |                   |
|     |             |              | repair stopped  | -114    | end-    |          |          |          |           |                   |
|     |             |              |                 |         | points  |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 8   | 7731c9b     | gusto_engine | global route    | +0.87   | 0       | +6.0 ps  | 0        | not run  | 49,321    |                   |
|     |             |              |                 |         |         | at FF    |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 9   | 7731c9b     | gusto_engine | detailed route, | -12.39  | -36.6   | -5.2 ps  | 0        | 0        |           | 6,146.7           |
|     | (6d3e0ad    |              | GDS, sign-off   |         |         | at FF    |          |          |           |                   |
|     | flow)       |              | timing          |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 10  | 7731c9b     | gusto_engine | detailed route  | not run | not run | not run  | not run  | not run  |           |                   |
|     | (work tree) |              | ECO, crashed    |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 11  | 7731c9b     | gusto_engine | detailed route, | -4.68   | -12.7   | +0.37 ps | 0        | 0        | 47,104    | 6,504             |
|     | (ff86164    |              | GDS, sign-off   |         |         |          |          |          |           |                   |
|     | flow)       |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 12  | 7731c9b     | gusto_dpi    | detailed route, | +26.8   | 0       | -3.5 ps  | 0        | 0        | 5,250     |                   |
|     | (6b9b4a0    |              | GDS without     |         |         | at FF    |          |          | (placed)  |                   |
|     | flow)       |              | engine layout   |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 13  | 7731c9b     | gusto_engine | routed ECO, GDS,| +12.5   | 0       | +3.2 ps  | 0        | 0        | 47,784    | 6,412             |
|     | (ebb009d    |              | sign-off PASS   |         |         | at FF    |          |          |           |                   |
|     | flow)       |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 14a | 7731c9b     | gusto_dpi    | GDS, sign-off   | +85.6   | 0       | -2.9 ps  | 0        | 0        |           |                   |
|     | (work tree) |              | logic, timing,  |         |         | at FF    |          |          |           |                   |
|     |             |              | layout          |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 14b | 7731c9b     | gusto_dpi    | GDS, sign-off   | +36.6   | 0       | +9.9 ps  | 0        | 0        |           |                   |
|     | (work tree) |              | logic, timing,  |         |         | at FF    |          |          |           |                   |
|     |             |              | layout          |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 14c | 7731c9b     | gusto_dpi    | GDS, full       | +28.0   | 0       | +3.8 ps  | 0        | 0        | 6,068     | 853               |
|     | (65b9833    |              | sign-off, own   |         |         | at FF    |          |          |           |                   |
|     | flow)       |              | checks          |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 15  | 7731c9b     | gusto_engine | full sign-off   | +6.9    | 0       | +3.6 ps  | 0        | 0        | 48,221    | 6,455             |
|     | (0a07248,   |              | PASS            |         |         | at FF    |          |          |           |                   |
|     | make        |              |                 |         |         |          |          |          |           |                   |
|     | signoff)    |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 15  | 7731c9b     | gusto_dpi    | full sign-off   | +48.9   | 0       | -0.41 ps | 0        | 0        | 6,052     | 849               |
|     | (0a07248,   |              | FAIL (hold)     |         |         | at FF    |          |          |           |                   |
|     | make        |              |                 |         |         |          |          |          |           |                   |
|     | signoff)    |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 16a | 7731c9b     | gusto_engine | global route,   | -33.1   | -33.1   | +15.0 ps | 0        | not run  | 48,101    |                   |
|     | (974a55e    |              | 52% outline,    |         |         |          |          |          |           |                   |
|     | flow)       |              | trial           |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 16b | 7731c9b     | gusto_engine | global route,   | +35.8   | 0       | +15.0 ps | 0        | not run  | 47,970    |                   |
|     | (work tree  |              | 52% outline,    |         |         |          |          |          |           |                   |
|     | flow)       |              | trial           |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 17  | ec07ed9     | gusto_engine | full sign-off   | +22.4   | 0       | +5.1 ps  | 0        | 0        | 47,638    | 6,396             |
|     |             |              | PASS            |         |         | at FF    |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 18  | ec07ed9     | gusto_dpi    | full sign-off   | +40.6   | 0       | +3.7 ps  | 0        | 0        | 6,369     | 915.7             |
|     |             |              | PASS            |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 19  | ec07ed9 +   | gusto_engine | change 1 stage, | +22.4   | 0       | +4.6 ps  | 0        | 0        |           | 6,396             |
|     | eco/        | revision B   | full sign-off   |         |         | at FF    |          |          |           |                   |
|     | patches     |              | PASS            |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 19  | ec07ed9 +   | gusto_dpi    | change 2 stage, | +41.0   | 0       | +3.6 ps  | 0        | 0        |           | 915.7             |
|     | eco/        | revision B   | full sign-off   |         |         |          |          |          |           |                   |
|     | patches     |              | PASS            |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 20  | ec07ed9     | both levels, | full sign-off:  | +22.4 / | 0       | +3.6 ps  | 0        | 0        |           |                   |
|     | (2ac241a,   | both         | PASS at three   | +40.6 / |         |          |          |          |           |                   |
|     | make        | revisions    | levels, FAIL    | +41.0   |         |          |          |          |           |                   |
|     | signoff)    |              | (mutants 25 of  |         |         |          |          |          |           |                   |
|     |             |              | 30) at the      |         |         |          |          |          |           |                   |
|     |             |              | revision B top  |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 21  | ec07ed9     | both levels, | full sign-off   | +22.4 / | 0       | +3.6 ps  | 0        | 0        | 47,638    | 6,396 and 915.7   |
|     | (0f6d11a,   | both         | PASS at all     | +40.6 / |         |          |          |          | and 6,369 |                   |
|     | make        | revisions    | four with       | +41.0   |         |          |          |          |           |                   |
|     | signoff,    |              | --release, own  |         |         |          |          |          |           |                   |
|     | release     |              | checks pass     |         |         |          |          |          |           |                   |
|     | 1.0)        |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 22  | ec07ed9 +   | gusto_dpi    | change 3 stage, | +40.8   | 0       | +3.6 ps  | 0        | 0        | 4,936     | 915.7             |
|     | three eco/  | revision C   | full sign-off   |         |         |          |          |          |           |                   |
|     | patches     |              | PASS with       |         |         |          |          |          |           |                   |
|     | (work tree) |              | --record        |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 23  | ec07ed9 +   | both levels, | full sign-off   | +22.4 / | 0       | +3.6 ps  | 0        | 0        | 47,638    | 6,396 and 915.7   |
|     | patches     | revisions A, | PASS at all     | +40.6 / |         |          |          |          | and 6,369 |                   |
|     | (ef01815,   | B and C      | five with       | +41.0 / |         |          |          |          |           |                   |
|     | make        |              | --release, own  | +40.8   |         |          |          |          |           |                   |
|     | signoff,    |              | checks pass     |         |         |          |          |          |           |                   |
|     | release     |              |                 |         |         |          |          |          |           |                   |
|     | 1.1)        |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 24  | 58598cb     | both levels, | mutants and     |         |         | not run  | not run  | not run  |           |                   |
|     | (revision D |              | coverage PASS   |         |         |          |          |          |           |                   |
|     | RTL)        |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 25  | 58598cb     | gusto_engine | full sign-off   | +14.4   | 0       | +3.4 ps  | 0        | 0        | 46,220    | 6,231.2           |
|     | (revision D | revision D   | PASS, power     |         |         |          |          |          |           |                   |
|     | RTL, work   |              | 17.16 mW        |         |         |          |          |          |           |                   |
|     | tree flow)  |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 26  | 58598cb     | gusto_dpi    | full sign-off   | +36.6   | 0       | +13.2 ps | 0        | 0        | 6,432     | 899.8             |
|     | (revision D | revision D   | with --record,  |         |         |          |          |          |           |                   |
|     | RTL, work   |              | power 36.19 mW  |         |         |          |          |          |           |                   |
|     | tree flow)  |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 27  | 1edb121     | both levels, | full sign-off   | +22.4 / | 0       | +3.4 ps  | 0        | 0        | 47,638,   | 6,396, 6,231.2,   |
|     | (make       | revisions A, | PASS at all     | +14.4 / |         |          |          |          | 46,220,   | 915.7 and 899.8   |
|     | signoff,    | B, C and D   | seven with      | +40.6 / |         |          |          |          | 6,369 and |                   |
|     | release     |              | --release, own  | +41.0 / |         |          |          |          | 6,432     |                   |
|     | 2.0)        |              | checks pass     | +40.8 / |         |          |          |          |           |                   |
|     |             |              |                 | +36.6   |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 28  | 1edb121     | both levels  | timing forecast | -96.6   | -82,282 | +3.7 ps  |          |          |           |                   |
|     | (revision D | at 1.000 ns  |                 |         |         |          |          |          |           |                   |
|     | routed)     |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 29  | 8c7bcd6     | gusto_engine | global route at | -97.1   | -97.1   | not run  | not run  | not run  | 43,880    |                   |
|     | (revision D |              | 1.000 ns        |         |         |          |          |          | after     |                   |
|     | RTL)        |              |                 |         |         |          |          |          | synthesis |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 30  | 0955112     | both levels  | mutants and     |         |         | not run  | not run  | not run  |           |                   |
|     | (revision E |              | coverage PASS   |         |         |          |          |          |           |                   |
|     | RTL)        |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 31  | work tree   | gusto_engine | global route,   | -26.2,  |         | not run  | not run  | not run  | 44,356    |                   |
|     | of b33a05d  | revision E   | trials          | -15.1   |         |          |          |          | after     |                   |
|     | to 5ac7af6  |              |                 |         |         |          |          |          | synthesis |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 32  | 5ac7af6     | gusto_engine | sign-off: 27    | +6.4    | 0       | +9.1 ps  | 0        | 0        | 47,258    | 6,523.5           |
|     |             | revision E   | pass, clocks    |         |         |          |          |          |           |                   |
|     |             |              | FAIL (port skew |         |         |          |          |          |           |                   |
|     |             |              | 60.4 ps), 18.08 |         |         |          |          |          |           |                   |
|     |             |              | mW              |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 33  | 5ac7af6     | gusto_dpi    | sign-off: 28    | +58.5   | 0       | +11.0 ps | 0        | 0        | 6,750     | 939.7             |
|     |             | revision E   | pass, levels    |         |         |          |          |          |           |                   |
|     |             |              | FAIL (engine),  |         |         |          |          |          |           |                   |
|     |             |              | 38.24 mW        |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 34  | 2747016     | both levels, | clock trims on  | +6.4 /  | 0       | +7.3 ps  | 0        | 0        |           |                   |
|     | (work tree, | revision E   | runs 32 and 33, |  +61.1  |         |          |          |          |           |                   |
|     | routed      |              | clocks and      |         |         |          |          |          |           |                   |
|     | databases   |              | timing PASS     |         |         |          |          |          |           |                   |
|     | of 32, 33)  |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 35  | 2747016     | both levels, | full sign-off   | +6.4 /  | 0       | +3.4 ps  | 0        | 0        | 47,255,   | 6,522.9,          |
|     | (make       | revisions A  | PASS at all     | +22.6   |         |          |          |          | 6,628     | 922.9             |
|     | signoff,    | to E         | nine, own       |         |         |          |          |          |           |                   |
|     | release     |              | checks pass     |         |         |          |          |          |           |                   |
|     | 3.0)        |              |                 |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 36  | 65a88ba     | both levels, | make signoff:   | +28.5 / | 0       | +3.8 ps  | 0        | 0        | 49,139,   | 6,603.6,          |
|     | (make       | revisions A  | PASS at A and B |  +28.5  |         |          |          |          | 6,357     | 912.5             |
|     | signoff,    | to E         | levels, FAIL at |         |         |          |          |          |           |                   |
|     | stopped)    |              | D, C and E not  |         |         |          |          |          |           |                   |
|     |             |              | built           |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 37  | d18c08d     | both levels, | make signoff:   | +28.5 / | 0       | +3.8 ps  | 0        | 0        | 49,139,   | 6,603.6, 915.5    |
|     | (make       | revisions A  | PASS at engines | +27.9   |         |          |          |          | 6,386     |                   |
|     | signoff,    | to E         | A, B and D, top |         |         |          |          |          |           |                   |
|     | ended)      |              | A FAIL          |         |         |          |          |          |           |                   |
|     |             |              | (crossings,     |         |         |          |          |          |           |                   |
|     |             |              | gatesim); E     |         |         |          |          |          |           |                   |
|     |             |              | judged beside   |         |         |          |          |          |           |                   |
|     |             |              | it              |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 38  | 2747016     | revision E,  | full sign-off:  | +6.4 /  | 0       | +8.4 ps  | 0        | 0        | 47,255,   | 6,522.9, 922.9    |
|     | (revision   | both levels  | 27 checks pass  | +22.6   |         |          |          |          | 6,628     |                   |
|     | E,          |              | at each level,  |         |         |          |          |          |           |                   |
|     | repeated)   |              | lock and record |         |         |          |          |          |           |                   |
|     |             |              | fail, and       |         |         |          |          |          |           |                   |
|     |             |              | levels at the   |         |         |          |          |          |           |                   |
|     |             |              | top             |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 39  | 963d6fe     | both levels, | make signoff:   | +28.5 / | 0       | +3.8 ps  | 0        | 0        | 49,139,   | 6,603.6, 915.1    |
|     | (make       | revisions A  | tops A to C     | +79.0   |         |          |          |          | 6,352     |                   |
|     | signoff,    | to E         | FAIL (levels    |         |         |          |          |          |           |                   |
|     | ended)      |              | only), engines  |         |         |          |          |          |           |                   |
|     |             |              | A, B and D FAIL |         |         |          |          |          |           |                   |
|     |             |              | (gatesim only); |         |         |          |          |          |           |                   |
|     |             |              | D top and E not |         |         |          |          |          |           |                   |
|     |             |              | judged          |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+
| 40  | 639b580     | both levels, | make signoff:   | +28.5 / | 0       | +3.8 ps  | 0        | 0        | 49,139,   | 6,603.6, 924.8    |
|     | (make       | revisions A  | eight of nine   | +60.7   |         |          |          |          | 6,533     |                   |
|     | signoff)    | to E         | levels PASS;    |         |         |          |          |          |           |                   |
|     |             |              | revision C's    |         |         |          |          |          |           |                   |
|     |             |              | top not built   |         |         |          |          |          |           |                   |
|     |             |              | (change 3's     |         |         |          |          |          |           |                   |
|     |             |              | stage stopped)  |         |         |          |          |          |           |                   |
+-----+-------------+--------------+-----------------+---------+---------+----------+----------+----------+-----------+-------------------+

The records below give the cause and the decision of each run.

* Runs 1 and 2: Run record: first synthesis and count.
* Runs 3 to 6: Run record: placement of the engine and top.
* Run 7: Run record: first clock tree (stopped).
* Run 8: Run record: engine clock tree to global route.
* Runs 9 to 11: Run record: routed engine. Run 9's figures are the sign-off command's timing
  check, as are run 11's; run 11's cell area is the flow's design area less the macros.
* Run 12: Run record: routed top. Its figures are the flow's own, one corner a session.
* Run 13: Run record: routed engine, sections 4 and 5 (sign-off figures).
* Runs 14a to 14c: Run record: routed top, section 4. Run 14c is the top against run 13's final
  engine; its full sign-off failed levels only because its flow merged the engine's GDS again
  after the engine's sign-off had judged it, and record, which had no row yet.
* Run 15: Run record: make signoff, run 15 (sign-off figures of both levels and the own checks).
* Runs 16a and 16b: Run record: engine clock tree on the 52% outline (trials of the new outline
  on the frozen RTL; their figures are the flow's own at global route).
* Runs 17 and 18: Run record: both levels on the 52% outline (sign-off figures, worst paths and
  own checks, with the pictures of both placed levels beside it), and Run record: respin
  provisions for change 1 and change 2.
* Run 19: Run record: respin provisions for change 1 and change 2, sections 5 to 9 (revision B
  of both levels from runs 17 and 18, each recorded with ``--record``, and the layer comparison).
* Runs 20 and 21: Run record: release 1.0. Each is one ``make signoff`` of both revisions and
  both levels. The figures of runs 20 and 21 are the sign-off command's, with the engine's and
  the two tops' setup slack given in that order, and the worst hold slack of the four levels.
  Run 21 is release 1.0.
* Run 22: Run record: change 3. Revision C's top from the routed revision B top of the working
  build, recorded with ``--record``; its cell count is the synthesis of the patched top.
* Run 23: Run record: release 1.1. One ``make signoff`` of revisions A, B and C from an empty
  build folder. Setup slacks are given for the engine and the tops of revisions A, B and C.
* Run 24: Run record: revision D mutants. Mutants and coverage on revision D's RTL, with own
  proofs of the new gate enables.
* Run 25: Run record: revision D engine. The power of release 1.1 by part and group, which chose
  the measures, is in Run record: power of release 1.1 by part, unit and register group (run 23).
* Run 26: Run record: revision D top.
* Run 27: Run record: release 2.0. One ``make signoff`` of revisions A, B, C and D from an empty
  build folder. Setup slacks are given for the engines of revisions A and D and the tops of
  revisions A, B, C and D, and the hold slack is the worst of the seven levels (revision D's
  engine at TT). Cells and cell areas are the placed engines and tops of revisions A and D.
* Runs 28 and 29: Run record: revision E timing forecast and first trial. Revision D's routed
  levels at 1.000 ns, and revision D's RTL through revision E's flow to global route.
* Run 30: Run record: revision E mutants. Mutants and coverage on revision E's RTL, with the ten
  survivors covered by the lockstep comparison and own proofs.
* Runs 31 to 33: Run record: revision E. Engine trials on the root gate's enable, the engine and
  top through sign-off at 1.000 ns.
* Run 34: Run record: revision E, section 6. The routed clock trims of both levels on the routed
  databases of runs 32 and 33, timed with ``signoff run --only clocks,timing``; the hold slack is
  the top's at FF. Figures are from the working build, not from a full sign-off run.
* Run 35: Run record: release 3.0. One ``make signoff`` of revisions A to E from an empty build
  folder. Setup slacks, cells and cell areas are revision E's engine and top, and the hold slack
  is the worst of the nine levels (revision D's engine at TT); the other levels gave run 27's
  figures again.
* Run 36: Run record: event queue, hand-off constraints and run 36. One ``make signoff`` of the
  repaired revisions A to E from an empty build folder, stopped at the end of the session. Setup
  slacks, cells and cell areas are revision A's engine and top, and the hold slack is the worst of
  the six levels judged (revision B's engine at FF).
* Run 37: Run record: reset outputs at clock edges, section 5. One ``make signoff`` of commit
  d18c08d from an empty build folder, ended by the session before revision E was built. Setup
  slacks, cells and cell areas are revision A's engine and top, and the hold slack is revision B's
  engine at FF.
* Run 38: Run record: release 3.0, section 5. Revision E's two levels of commit 2747016 built
  again at 4 threads and judged by the sign-off command, to measure their static drop. Setup
  slacks, cells and cell areas are the engine's and the top's, and the hold slack is the top's at
  FF.
* Run 39: Run record: run 39 and the reset synchronizer cells. One ``make signoff`` of commit
  963d6fe from an empty build folder, ended by the session. Setup slacks, cells and cell areas are
  revision A's engine and top, and the hold slack is revision B's engine at FF.
* Run 40: Run record: run 40 and change 3 on the repaired top. One ``make signoff`` of commit
  639b580 from an empty build folder on the schedule with route slots. Setup slacks, cells and cell
  areas are revision A's engine and top, and the hold slack is revision B's engine at FF.

2 Function runs
===============

The sign-off command's function checks on commit 4cc92fa gave the results below (`signoff run
signoff/gusto_dpi.toml --only lock,design,bench` and `--only mutants,coverage`).

+--------------------------------------+------------------------------------------------------+
| Check                                | Result                                               |
+======================================+======================================================+
| bench, ten runs                      | pass, 14 of 14 items                                 |
+--------------------------------------+------------------------------------------------------+
| bench_literal_bytes_per_kcycle       | 969.1 (target at least 950)                          |
+--------------------------------------+------------------------------------------------------+
| bench_short_copy_bytes_per_kcycle    | 967.7 (target at least 950)                          |
+--------------------------------------+------------------------------------------------------+
| bench_skip_bytes_per_kcycle          | 8098.1 (target at least 6000)                        |
+--------------------------------------+------------------------------------------------------+
| coverage                             | pass, 3 of 3 items (lines and branches at least 90%) |
+--------------------------------------+------------------------------------------------------+
| mutants, all modules                 | fail, 22 of 30 caught (at least 26 needed)           |
+--------------------------------------+------------------------------------------------------+
| mutants, control logic               | pass                                                 |
+--------------------------------------+------------------------------------------------------+
| mutants, all modules, after the      | fail, 23 of 30 caught                                |
| round-robin test of test=registers   |                                                      |
+--------------------------------------+------------------------------------------------------+
| mutants, control logic, after it     | pass, 19 of 20 caught                                |
+--------------------------------------+------------------------------------------------------+
| coverage, after it                   | pass, 98.63% of lines and 98.20% of branches         |
+--------------------------------------+------------------------------------------------------+

The round-robin test caught mutant 24, which flipped the merge's pointer. Of the seven survivors,
analysis of the RTL around each shows that five (1, 4, 18, 21 and 101) change nothing at the
ports: a queue count that cannot exceed two either way, a mask entry that is rewritten before it
is read, an engine-register decode that the AHB slave's own filter already covers, a repeated
idempotent register access, and a clock gate that never closes. Mutant 30 delays some aligned
skip steps and leaves every event unchanged; no cycle bound of the specification is tight enough
to catch it. For mutant 5 no input that shows it was found in about 5,800 targeted bodies, and it
has not been shown unobservable. The miss stands in the pending list.
