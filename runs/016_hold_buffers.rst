Hold buffers of the release layout
==================================

The worst setup path of the release layout in ``r64`` at SS in the flow runs
from ``sl_valid`` over its 45-load enable net to
``u_script_load.sw_data[192]`` (+31.9 ps), and sign-off reads the same port
path to ``sw_data[110]`` at +17.9 ps. The last two cells of the first are hold
buffers at the flop's D pin, ``hold16823`` (HB1xp67) and ``hold15513``
(HB4xp67), which take 34.8 and 106.2 ps of it at SS. Run ``hold-census``
counted every hold buffer of that layout (run ``closure-2``, commit 633e245)
by the paths it sits on. It read the final database and its SPEF with ``make
hold-buffers`` (``scripts/hold_buffers.tcl``) and changed nothing in them.

The database marks hold buffers in two ways, and the census counts both.
Hold repair names its buffers ``holdN``, and there are 6,343 of them (8.0%
of the 78,873 routed cells). All but one are HB delay cells, and one was
later sized up to ``BUFx2``. The layout holds 7,752 HB cells. The other
1,410 are port buffers (``inputN``, ``outputN``) and repair buffers
(``rebufferN``, ``load_slewN``) that are ``BUFx2`` in the placed database
and HB1xp67 from the clock-tree stage on. The clock-tree stage sized them
down in its timing repair and did not insert them for hold. The ``holdN``
count was 1,765 after the clock-tree stage, 3,667 after routing and 6,343
after the ECO (stage DEFs of the same build).

Each buffer is traced back through combinational cells to its path starts
and forward to its path ends, whatever the case analysis. It is on scan
shift if a path through it ends at a scan flop's SI pin or a ``scan_out``
port, on a port path if one starts at an input port or ends at an output
port, on register to register if one runs from a flop or memory output to a
flop's D pin or a clock gate's enable, and on memory inputs if one ends at a
memory pin. A buffer on several classes counts once in each. Each buffer is
also given one class, that of the worst hold path through it among the worst
hold paths of every endpoint in the three modes at FF. Delays are the arc
delays without derate, the mean of rise and fall, at FF and at SS.

.. list-table:: Hold buffers by path class
   :header-rows: 1

   * - Class
     - ``holdN`` on the class
     - ``holdN`` by worst path
     - HB cells on the class
     - HB cells by worst path
     - ``holdN`` area um2
     - ``holdN`` delay FF and SS ns
   * - scan shift
     - 4,486
     - 4,482
     - 4,496
     - 4,492
     - 264.5
     - 72.8 and 168.5
   * - port
     - 1,181
     - 948
     - 2,383
     - 2,122
     - 82.8
     - 24.6 and 56.1
   * - register to register
     - 1,071
     - 403
     - 1,278
     - 408
     - 75.8
     - 22.9 and 52.5
   * - memory inputs
     - 434
     - 431
     - 460
     - 450
     - 28.6
     - 15.1 and 34.2
   * - on more than one class
     - 827
     -
     - 862
     -
     - 59.6
     - 17.9 and 41.0
   * - on no endpoint's worst hold path
     -
     - 79
     -
     - 280
     -
     -
   * - all
     - 6,343
     - 6,343
     - 7,752
     - 7,752
     - 391.9
     - 117.5 and 270.1

Scan shift takes 71% of the hold buffers, and 4,411 ``holdN`` buffers serve
shift alone, from one scan flop to the next. The memory inputs take 434,
against the 2,000 to 4,000 that the design review foresaw (finding R14)
before the memories got their early clock tap. Most of the buffers on two
classes (743) lie where a port path and a register path meet before a flop,
as at the script-load registers, which load from the port or keep their own
value. The worst hold path through 603 of the 827 is a port path. Script
load is the largest port interface, with 661 of the 1,181 ``holdN`` buffers
on port paths, then the APB outputs (164), ``ll_rx_*`` (133) and the scan
ports (132). The HB count on port paths is higher because it includes the
1,171 port buffers that were sized down to HB cells. The ``holdN`` buffers
fill 391.9 um2, 3.4% of the 11,668 um2 of cells.

Script load at FF
-----------------

The script-load inputs need hold delay because of how their budget is
counted. The ``r64`` SDC sets ``set_input_delay -min 0`` on ``sl_valid``,
``sl_addr`` and ``sl_data`` from ``at_mean_arrival tx64_clk``, so the host's
data may change at the very edge of a register near the mean clock arrival
(``u_packer.a_addr_q[0][24]``). The hold check then compares that
register's early clock with the capturing register's late clock, both with
the 5% derate, and gives the port path no credit for the part of the tree
that the two share. The worst path at FF, from the census report:

.. code-block:: text

   scene        from      slack ps  holdN ps     HB ps less both  path
   r64_fast     sl_*          23.7      24.3      24.3      -0.6  sl_data[140] to u_script_load.sw_data[140]$_DFFE_PP_/D
   r64_fast     sl_valid      30.9      12.3      12.3      18.6  sl_valid to u_script_load.sw_data[46]$_DFFE_PP_/D
   r32_fast     sl_*          23.2      24.3      24.3      -1.0  sl_data[140] to u_script_load.sw_data[140]$_DFFE_PP_/D
   shift_fast   sl_*          26.7      24.3      24.3       2.5  sl_data[140] to u_script_load.sw_data[140]$_DFFE_PP_/D

                   20.8    1.7  173.7 ^ u_packer.a_addr_q[0][24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                           0.0  173.7 v input external delay
        1    0.6    4.9    0.9  174.6 v sl_data[140] (in)
        2    9.1   29.3   19.8  194.3 v input9227/Y (BUFx2_ASAP7_75t_R)
        1    0.5    5.3   18.7  213.0 v _088855_/Y (AO32x1_ASAP7_75t_R)
        1    0.3    5.8   11.5  224.5 v hold15355/Y (HB1xp67_ASAP7_75t_R)
        1    0.6    7.9   12.9  237.3 v hold17432/Y (HB1xp67_ASAP7_75t_R)
                   27.3    4.7  198.7 ^ u_script_load.sw_data[140]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                           8.0  206.7   clock uncertainty
                           0.0  206.7   clock reconvergence pessimism
                           7.0  213.7   library hold time
                                 23.7   slack (MET)

The path from the port through its input buffer and the enable's AO32 takes
39.4 ps and must cover 40.0 ps. The terms of that requirement are these:

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - clock path that both registers share (port to ``clkbuf_1_0__f``, 94.3 ps early against 109.1 ps late)
     - 14.8
     - 10.2 of 5% derate and 4.6 of early against late slew, with no common-path credit for a port path
   * - clock path beyond it
     - 10.2
     - 8.4 of derate, and the capturing register's branch is 1.8 ps longer
   * - hold uncertainty
     - 8.0
     - the specification's 8 ps in every mode
   * - hold time of ``SDFHx2``
     - 7.0
     - library
   * - total, against a minimum input delay of 0
     - 40.0
     - port budget counted from the mean clock arrival

Without its two HB1xp67 cells (24.3 ps) the path would miss by 0.6 ps at
FF in ``r64`` and by 1.0 ps in ``r32``, before the 10 ps margin that hold
repair keeps. The derate, 18.6 ps in all, is the main term, and a
register-to-register path would get the 14.8 ps of the shared clock path
back. Without derates the two clock edges lie 6.4 ps apart. At SS the same
port paths are the worst setup paths, where the reference register's late
clock meets the capturing register's early one. Note that ``sl_valid``
itself needs no hold delay, because its worst hold path keeps 18.6 ps
without the buffers on it. Its setup path carries the 141 ps at
``sw_data[192]`` because the repair put the delay after the AO32 that joins
the enable, the data bit and the flop's own output.

Run and not run
---------------

``make hold-buffers THREADS=4`` ran on the build folder of run
``closure-2`` in 45 s and wrote ``hold_buffers.rpt`` beside the database.
It runs in the layout tool's session (``$(PNR)``), because the plain
OpenROAD timer stops the core clock at the mux's branch gate, whose enable
case analysis holds, and then finds no hold check on the port paths. The
target failed as it should on a build folder without a final database, and
on the placed database of the same build, which holds no hold buffer.

The classes are structural, so a buffer can be counted on a path that case
analysis turns off in every mode. The class by worst path takes only each
endpoint's worst path, and 79 ``holdN`` buffers are on none. The slack
without the buffers subtracts their delay and leaves out the lighter load
that the path would then see. Seven buffers sit on nets that case analysis
holds constant in some mode, and their FF delay counts as 0. Nothing was
timed at TT, and the sign-off command was not run.
