====================================================================
Run record: revision E timing forecast and first trial (runs 28, 29)
====================================================================

1 Forecast (run 28)
===================

Revision E runs revision D's function at a core period of 1.000 ns (Specification, section 11).
Before any RTL change, revision D's routed levels of release 2.0 were timed at 1.000 ns in
OpenSTA with the parasitics of their sign-off runs (run 27), with ``make reve-forecast``
(``flow/reve/forecast.tcl``). Each level and corner ran in a session of its own, setup at SS and
hold at FF, with 5% OCV, 33 ps of setup and 8 ps of hold uncertainty. The engine was timed alone
with its port budgets of revision D (400 ps in, 500 ps out), and the top flat with both engines.

The summary of each session is given below.

+-----------------------+---------------+---------------+-----------------------+
| Session               | Worst slack   | Total slack   | Endpoints below 0     |
+=======================+===============+===============+=======================+
| Engine, setup at SS   | -96.6 ps      | -41,464 ps    | 1,585                 |
+-----------------------+---------------+---------------+-----------------------+
| Flat, setup at SS     | -96.6 ps      | -82,282 ps    | 2,743                 |
+-----------------------+---------------+---------------+-----------------------+
| Engine, hold at FF    | +3.7 ps       | 0             | 0                     |
+-----------------------+---------------+---------------+-----------------------+
| Flat, hold at FF      | +9.4 ps       | 0             | 0                     |
+-----------------------+---------------+---------------+-----------------------+

Hold does not depend on the period, and setup fails by up to 96.6 ps at both levels.

1.1 Failing classes
-------------------

The failing endpoints of the flat session are grouped below by the unit of their start and end
register. Engine 1 gives the same classes as engine 0 with the same counts and slacks, except for
the classes into the top, which only engine 0 reaches below 0.

+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Start                           | End                          | Count  | Worst ps | Cause                                      |
+=================================+==============================+========+==========+============================================+
| Matcher                         | Recent-byte buffer           | 110    | -96.6    | ``m1_valid`` decodes the slot writes       |
|                                 |                              |        |          | through a BUFx5 of fanout 26 and a NAND2x1 |
|                                 |                              |        |          | of fanout 13 (184 ps slew)                 |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Copy unit                       | Recent-byte buffer           | 502    | -84.2    | ``high_select`` of fanout 35, then a chain |
|                                 |                              |        |          | of MAJ cells into the byte-lane selects    |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Port ``s_axis_tvalid``          | Ingress buffer               | 278    | -82.6    | ``tvalid`` gates the write enable of every |
|                                 |                              |        |          | data flop (fanout 36 and 28)               |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Engine control (``busy``)       | Dispatcher                   | 151    | -70.7    | 282 ps from the ``busy`` flop's clock to   |
|                                 |                              |        |          | the engine pin, then 562 ps of dispatch    |
|                                 |                              |        |          | decision                                   |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Code table (128x64 SRAM)        | Bit window                   | 70     | -67.9    | The bit-window advance loop: SRAM read,    |
|                                 |                              |        |          | ten levels of decode and a shift select of |
|                                 |                              |        |          | fanout 36                                  |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Huffman decoder                 | Bit window                   | 14     | -60.7    | State decode of fanout 26 into the same    |
|                                 |                              |        |          | shift select                               |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Copy unit                       | Copy unit                    | 77     | -60.5    | ``remaining`` compared in the same cycle,  |
|                                 |                              |        |          | then a select of fanout 41                 |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Matcher                         | Copy unit                    | 85     | -51.6    | ``m1_valid`` again, buffers of fanout 23   |
|                                 |                              |        |          | and 40 into ``low_data``                   |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Bit window                      | Huffman decoder              | 20     | -46.0    | ``code_copy_n`` of fanout 35 and 14        |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Huffman decoder                 | Huffman decoder              | 193    | -45.0    | Table build state of fanout 11 (180 ps     |
|                                 |                              |        |          | slew) into AND chains of fanout 29 and 17  |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Copy unit                       | History banks                | 27     | -42.5    | ``write_slot`` drives a four-level buffer  |
|                                 |                              |        |          | tree into the bank write data              |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Matcher                         | Matcher                      | 24     | -41.4    | ``class_index`` of fanout 26, 41 and 33    |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Engine control (``busy``)       | Top registers                | 3      | -40.0    | As the dispatcher class                    |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Core register block             | Core register block          | 3      | -39.8    | 32-bit event count, a chain of OR5 and OR4 |
|                                 |                              |        |          | cells                                      |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Event FIFO (``ev_valid``)       | Ingress buffer               | 1      | -34.5    | ``ev_valid`` decoded from the FIFO count   |
|                                 |                              |        |          | inside the engine                          |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Copy unit                       | Matcher                      | 3      | -33.5    | ``high_select`` into ``class_index``       |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Bit window                      | Code table address           | 3      | -31.1    | ``code_copy_n`` fanout                     |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Automaton table output          | Event FIFO                   | 20     | -14.4    | The automaton step after the table read    |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Event FIFO (``ev_valid``)       | Event merge credits          | 1      | -14.3    | As the ingress class                       |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+
| Engine control                  | Class map                    | 5      | -3.4     | Register address decode of fanout 11 and   |
|                                 |                              |        |          | 39                                         |
+---------------------------------+------------------------------+--------+----------+--------------------------------------------+

1.2 Loops
---------

The three one-cycle loops of the specification were timed apart. Each cannot be pipelined without
losing a byte a cycle. Their worst paths at 1.000 ns are given below.

+--------------------------------------------------+-----------+------------------------------------------+
| Loop                                             | Slack     | Worst path                               |
+==================================================+===========+==========================================+
| Decoder bit-window advance (within the window)   | -36.3 ps  | ``code_copy_n`` to ``window_bits``       |
+--------------------------------------------------+-----------+------------------------------------------+
| Decoder bit-window advance (through the code     | -67.9 ps  | Code table output to ``window_bits``     |
| table)                                           |           |                                          |
+--------------------------------------------------+-----------+------------------------------------------+
| Skip decision into the bank addresses            | +176.3 ps | ``m0_valid`` to bank 1's address         |
+--------------------------------------------------+-----------+------------------------------------------+
| Automaton step into the table address            | +226.9 ps | ``u_ctrl.address`` to the table address  |
+--------------------------------------------------+-----------+------------------------------------------+
| Automaton step from the table output             | -14.4 ps  | Table output to the event FIFO count     |
+--------------------------------------------------+-----------+------------------------------------------+

The decoder's bit-window advance is the only loop that fails by more than a few ps. Its worst
path spends 240 ps in the SRAM and 520 ps in decode and shift select, so the loop limits the
clock only if the select cannot be moved ahead of the read. The run of section 2 shows that it
closes at 1.000 ns once synthesis and repair work to that period.

1.3 Engine ports
----------------

Each engine port was timed through its worst path at the engine level, against revision D's port
budgets, and in the flat timing, where the top's own logic sets the other end. The arrival at the
pin is relative to the ideal clock edge. In flat timing the engine's registers are reached 155 ps
after the top's clock root, so the engine's budgets count from 593.6 ps there (438.4 ps at the
engine level).

+-------------+-----+--------------+------------------+----------------+----------------+
| Port        | Dir | Engine level | Flat, engine 0   | Flat, engine 1 | Arrival after  |
|             |     | slack ps     | slack ps (pin)   | slack ps       | budget origin  |
+=============+=====+==============+==================+================+================+
| busy        | out | +225.2       | -70.7 (875.3)    | +38.0          | 281.7          |
+-------------+-----+--------------+------------------+----------------+----------------+
| ev_valid    | out | +171.1       | -34.5 (913.6)    | +72.0          | 320.0          |
+-------------+-----+--------------+------------------+----------------+----------------+
| in_ready    | out | +113.7       | +32.5 (951.8)    | +4.9           | 358.2          |
+-------------+-----+--------------+------------------+----------------+----------------+
| ev_data     | out | -22.5        | +98.6 (1,082.1)  | +211.5         | 488.5          |
+-------------+-----+--------------+------------------+----------------+----------------+
| cfg_ready   | out | +257.4       | +170.8 (797.2)   | +142.2         | 203.6          |
+-------------+-----+--------------+------------------+----------------+----------------+
| cfg_rdata   | out | +188.4       | +270.3 (876.7)   | +360.5         | 283.1          |
+-------------+-----+--------------+------------------+----------------+----------------+
| in_valid    | in  | -47.3        | +113.6 (803.9)   | +82.3          | 210.3          |
+-------------+-----+--------------+------------------+----------------+----------------+
| cfg_valid   | in  | -39.8        | +76.6 (841.4)    | +176.2         | 247.8          |
+-------------+-----+--------------+------------------+----------------+----------------+
| ev_ready    | in  | +99.1        | +209.1 (795.7)   | +370.1         | 202.1          |
+-------------+-----+--------------+------------------+----------------+----------------+
| in_data     | in  | +166.6       | +303.4 (763.8)   | +207.9         | 170.2          |
+-------------+-----+--------------+------------------+----------------+----------------+
| in_start    | in  | +200.5       | +347.0 (790.2)   | +307.9         | 196.6          |
+-------------+-----+--------------+------------------+----------------+----------------+
| cfg_addr    | in  | +211.0       | +198.4 (1,074.3) | +230.6         | 480.7          |
+-------------+-----+--------------+------------------+----------------+----------------+
| cfg_wdata   | in  | +208.1       | +241.3 (877.6)   | +375.0         | 284.0          |
+-------------+-----+--------------+------------------+----------------+----------------+
| cfg_write   | in  | +307.6       | +318.2 (893.8)   | +491.9         | 300.2          |
+-------------+-----+--------------+------------------+----------------+----------------+

The other inputs (``in_count``, ``in_end``, ``in_flow``, ``in_abort``) have at least +272.1 ps at
the engine level and +311.8 ps flat, and reach the pin at most 273.0 ps after the origin.

The engine's own check of ``busy`` passes by 225.2 ps while the top fails the same path by 70.7 ps
(review item R43): the top needs ``busy`` 211 ps after the engine's budget origin, and the engine
delivers it after 282 ps, of which 248 ps lie between the ``busy`` flop's clock pin and the pin
(an inverter and an output buffer at 198 ps slew). ``ev_valid`` is decoded from the event FIFO's
count inside the engine. The deficit of both output classes is removed at both levels: the
engine drives them straight from flops, and the top decides the dispatch from registered state
with only a short late select on ``busy`` and ``in_ready``. The inputs reach the engine pins
between 170 and 300 ps after the budget origin, except ``cfg_addr`` (481 ps), so revision D's
400 ps input budget is pessimistic for every input but ``cfg_addr``. Revision E's engine budgets
are derived from its own flat paths (section 3).

1.4 Port-register window
------------------------

The port registers' spread about the mean clock arrival does not depend on the period. Run 27
measured 28.8 ps at the engine and 18.3 ps at the top, within the 50.0 ps window of 1.000 ns
(review item R41).

2 First trial: revision D's RTL at 1.000 ns (run 29)
====================================================

Revision D's RTL was taken through revision E's flow (``flow/gusto_engine_reve/`` with
``REVE_RTL`` pointing at an empty folder, so that no revision E module is read) to global route,
in the variant ``reve_base`` at 4 threads, with revision D's port budgets and the flow SDC at
1.000 ns, ABC at 1,000 ps, and otherwise revision D's settings and tree plan. It was timed at each
stage with the forecast script. Synthesis gave 43,880 cells, against 43,876 at 1.111 ns.

An earlier start of this trial read the revision E modules that were being written at the time,
because the flow takes every file of ``rtl/reve/``. Its figures were dropped, and the override
was added.

+-------------------------------+--------------------+-----------------------------------------------+
| Stage                         | Worst setup at SS  | What fails                                    |
+===============================+====================+===============================================+
| Placement, ideal clocks       | -0.9 ps            | One copy unit to recent-buffer path           |
+-------------------------------+--------------------+-----------------------------------------------+
| Tree built, before repair     | -228.8 ps          | 4,940 endpoints, the worst at the root gate's |
|                               |                    | enable                                        |
+-------------------------------+--------------------+-----------------------------------------------+
| Tree built, after repair      | -110.3 ps          | The root gate's enable                        |
+-------------------------------+--------------------+-----------------------------------------------+
| Global route, after repair    | -97.1 ps           | 1 endpoint, the root gate's enable from       |
|                               |                    | ``in_valid``                                  |
+-------------------------------+--------------------+-----------------------------------------------+

Every class of the forecast inside the engine closed at global route once synthesis and repair
worked to 1.000 ns. The loops had +39.7 ps (bit-window advance), +146.0 ps (skip decision),
+135.7 ps and +208.4 ps (automaton step). Placement with ideal clocks read -0.9 ps and hid the
root gate's enable, which is timed against the gate's own clock pin about 400 ps ahead of the
registers (review item R42): with revision D's 400 ps input budget, ``in_valid`` and
``cfg_valid`` reach the engine pin 400 ps after the mean register arrival (464 ps), and the
gate's enable is required about 50 ps later. In flat timing the top delivers both about 250 ps
after the engine's budget origin, so the class is a budget that is too loose, and it is removed by
budgets derived from the flat paths.
