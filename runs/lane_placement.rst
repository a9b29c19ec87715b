.. ============================================================================
.. lane_placement.rst        worst paths by group and a guided lane placement
.. ============================================================================

=======================================
Worst paths and a guided lane placement
=======================================

1 Cause
=======

1.1 Runs
--------

The previous complete build, of commit 9e74cc2 with the gated counters, met
setup at SS by 11.5 ps after the ECO, against 37.2 ps on the first layout,
and its worst path ran from a lane's product register into an adder of the
tree (Counter gating for the idle power ratio, section 3). Its routed
database was timed again at SS with the flow's libraries and macro derate,
the functional constraints with ``scan_en`` left free as the flow leaves it,
propagated clocks and the build's extracted parasitics. For each group the 20
worst endpoints were taken, one path each.

The placement step was then run again on that build's floorplan database,
as make's place step runs it, on four threads. With the scripts unchanged it
gave the build's placed DEF bit for bit. Seeds 2 and 3 of the placer, given
to every global placement call of a local copy of ``flow/place.tcl``, show
the spread beside the default seed.

1.2 Worst paths of the routed layout
------------------------------------

The groups of the routed layout are listed below. Depth counts the cells
after the launching register or port. Cell and net delay are means over the
20 paths, and span is the summed distance from each driver to the next pin.
Skew is the capture clock's arrival less the launch clock's, plus the
reconvergence credit, so a negative skew costs setup.

===============================  ======  ======  =====  =====  =====  =====  ==============
Group (20 worst endpoints)       Worst   20th    Depth  Cell   Net    Span   Skew
                                 (ps)    (ps)           (ps)   (ps)   (um)   (ps)
===============================  ======  ======  =====  =====  =====  =====  ==============
Lane inputs to multipliers       28.7    61.7    14-23  801    6.0    49     -35 to -21
Multiplier stage 1 to product    21.2    120.1   11-15  766    4.2    27     -31 to -8
Products to tree                 11.5    26.2    17-23  836    2.1    15     -31 to -29
Inside the tree                  13.4    27.4    13-23  840    3.3    13     -36 to -13
Miss path and lookup             39.6    88.6    6-27   741    7.0    60     -131 to -14
From the tag macro               63.1    106.9   11-14  728    4.3    55     -111 to -27
Bank reads to lane registers     350.6   372.9   2      464    4.3    78     -41 to -39
Root gate enables                118.3   518.8   1-11   291    11.4   77     -238 to -21
Row select to lane registers     408.1   464.7   5      389    5.4    76     -35 to -27
Input ports                      19.8    93.5    3-14   256    12.1   98
Output ports                     100.5   141.5   2-4    213    11.6   86
===============================  ======  ======  =====  =====  =====  =====  ==============

The lane and tree paths bind. They are 11 to 23 cells deep with 770 to 840
ps of cell delay on average, while their nets add 2 to 6 ps. Each of them
also pays 8 to 36 ps of skew, because the launch and capture registers hang
on different leaf gates below the lanes root gate, and the 5% derates act on
the whole tree below that gate. The worst path shows the depth and the skew::

                        275.87  275.87   clock network delay (propagated)
     4    3.05   61.88  102.79  378.66 ^ u_lane_array.g_lane[2].u_mul.product_high[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...
     1    0.55   13.45   25.38 1124.30 v _39650_/Y (AO21x1_ASAP7_75t_L)
                 13.45    0.03 1124.34 v u_lane_array.u_tree.g_node[5].u_add.stage1_small[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        220.42 1163.42   clock network delay (propagated)
                         25.14 1160.56   clock reconvergence pessimism
                                 11.53   slack (MET)

Its 19 cells are joined by 12.7 um of driver-to-pin distance in all, so that
path carries no long wire, and the loss against the first layout does not
come from the lanes' spread on it. Outside the lanes, ``score_ready`` into
the score FIFO's slot index comes closest, at 19.8 ps. The miss group's
worst endpoint is the enable of the AR address gate from ``axi_arready``,
and the root gates' worst is ``scan_en`` into the bank gates' test enable.
Their functional enables from ``write_valid`` have 140 ps.

1.3 Where the lanes go
----------------------

At placement the lanes do spread, and the spread follows the seed. The bank
read bus draws the lane input registers, and the lanes with them, into the
15 um of rows between banks 2 and 3. That channel holds about six lanes, and
the rest of them, or their second stage, lands east of bank 3 beside the
tree. Six lanes had cells on both sides of bank 3 in the previous placement,
seven with seed 2 and one with seed 3. The input registers stand 28 to 32
um from the centre of their lanes on average, the source halves by the row
select in the north-east. A path of the previous placement that crosses
bank 3::

     2    1.30   36.78   78.94   78.94 ^ u_lane_array.lane_src[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     8   13.18   88.34   54.95  133.95 ^ rebuffer1173/Y (BUFx2_ASAP7_75t_L)
                 95.96   14.38  148.33 ^ _42090_/A (INVx1_ASAP7_75t_L)
     ...
                                 29.20   slack (MET)

Such crossings put 8 to 16 ps of net delay on 20-cell paths, and more in the
loads of their drivers. The timing repair then resizes cells across the whole
design (4,700 to 17,600 cells a run), so the placed worst slack moves by 9
to 16 ps between seeds, whatever the wires are. The routed worst slack adds
the skew of section 1.2 to that.

2 Fix
=====

The placement step guides the lanes, the tree and the score FIFO for the
first part of global placement, in the arrangement of the design
specification, section 6.2. The lanes stand east of the banks and south of
the row registers, and the tree runs east and south of them to the score
FIFO beside the score pins. The change is a patch to ``flow/place.tcl`` and
to the placement settings in ``flow/config.tcl``:

- Each lane's registers and clock gates, the logic that feeds them back to
  the nearest register (a net of more than 24 pins ends it), and the lane's
  32 input registers get one strip of a column 22 um wide and 50 um tall
  beside bank 3's halo, lane 0 at the south.
- The registers and logic of the tree and the score FIFO get the core east
  of the column and below it.
- Global placement runs on wire length alone to an overflow of 0.30. The
  guides are then removed, and timing-driven placement finishes from there
  with only each lane's input registers held, in a strip 5 um wide at the
  west end of the lane's strip.

That last guide is removed before the repairs, so that no region is left
for the repair, clock tree or ECO buffers. The guided cells fill about 0.56
of the lane strips and 0.61 of the tree's area, under the placement density
of 0.66.

3 Results
=========

3.1 Timing at placement
-----------------------

The placed figures of each seed are given below, at SS on estimated wires
with ideal clocks, from the floorplan database of commit 9e74cc2. Both sides
run ``flow/place.tcl`` with the setup margin of 30 ps that it now passes to
its timing repair. "Before repair" is read after the electrical repair and
before the timing repair.

==================================  =====  =====  =====  =====  =====  =====
Worst slack (ps)                    Free                 Guided
----------------------------------  -------------------  -------------------
Seed                                1      2      3      1      2      3
==================================  =====  =====  =====  =====  =====  =====
Placed, all endpoints               41.6   53.5   45.6   54.3   45.5   61.1
Before repair, all endpoints        9.5    -0.8   5.0    9.9    -0.4   3.8
Lane inputs to multipliers          41.6   70.5   77.7   54.3   45.5   75.8
Multiplier stage 1 to product       97.7   86.1   60.8   189.0  96.6   67.4
Products to tree                    42.9   82.9   90.2   94.0   70.0   89.0
Inside the tree                     50.2   53.5   45.6   70.7   46.9   61.1
Miss path and lookup                69.4   81.9   88.0   85.8   96.3   90.7
Bank reads to lane registers        361.1  346.7  325.6  322.3  337.4  316.8
Row select to lane registers        399.6  420.4  415.0  352.0  395.9  401.8
Input ports                         83.0   101.5  88.5   91.2   69.2   93.5
Output ports                        136.6  104.0  99.4   128.8  121.3  122.8
SLVT share (%)                      7.6    7.6    6.3    8.4    5.0    7.0
==================================  =====  =====  =====  =====  =====  =====

The guided worst slack is 45.5 to 61.1 ps against 41.6 to 53.5 ps free, and
before repair -0.4 to 9.9 ps against -0.8 to 9.5 ps. Over three seeds that
is within the spread that the repair gives by itself, so the guides fix where
the lanes go but are not yet shown to gain slack. The design area, macros
included, stayed within 10,884 to 10,903 um2.

3.2 Arrangement
---------------

The arrangement of the same runs is given below. Wire cost is the mean slack
that the 20 worst paths of a group gain when the signal wires are given
almost no resistance and capacitance, on the same placed netlist. It is the
share of those paths that the placement decides.

==========================================  =====  =====  =====  =====  =====  =====
Figure                                      Free                 Guided
------------------------------------------  -------------------  -------------------
Seed                                        1      2      3      1      2      3
==========================================  =====  =====  =====  =====  =====  =====
Lanes with cells on both sides of bank 3    6      7      1      0      0      0
Lanes in order 0 to 7 from the south        yes    yes    no     yes    yes    yes
Lane box, half perimeter (um, mean)         39.5   39.4   25.7   19.2   19.6   19.5
Input registers to lane centre (um, mean)   30.0   32.2   27.7   10.1   10.2   10.3
Nodes 4 to 7 to their two lanes (um, mean)  37.9   35.4   38.2   17.8   18.2   17.8
Wire cost, lane inputs (ps)                 84.8   80.0   77.5   46.2   51.3   49.8
Wire cost, multiplier stage 1 (ps)          77.6   80.9   61.3   39.9   45.3   45.2
Wire cost, products to tree (ps)            47.3   49.4   69.9   48.1   51.7   48.3
Wire cost, inside the tree (ps)             58.0   61.2   56.7   49.6   61.1   51.9
Wire cost, bank reads (ps)                  110.5  117.5  135.5  150.0  115.2  153.8
Wire cost, row select (ps)                  112.1  98.1   108.0  124.7  153.7  147.1
==========================================  =====  =====  =====  =====  =====  =====

The guides hold the arrangement in every seed, and they take about 30 ps of
wire off the lane input and multiplier paths, which the bank reads and the
row select, with over 300 ps of slack, take on. Global route of the seed 1
databases without a clock tree found 8 gcell edges over the derated capacity
free and 14 guided, all with free tracks. The placed wire length went from
140,577 to 141,724 um.

The lanes' boxes (5% of cells trimmed at each side) of seed 1 are given
below, with the share of each lane's cells west of bank 3 (x below 93.2 um).

======  ==========================  ======  ==========================  ======
Lane    Free, x and y (um)          West    Guided, x and y (um)        West
======  ==========================  ======  ==========================  ======
0       91.7-114.2, 19.6-56.3       18%     100.3-111.3, 21.7-31.2      0%
1       86.0-105.5, 27.1-43.3       48%     110.5-122.1, 26.6-37.4      0%
2       81.1-113.1, 44.1-52.0       91%     117.4-127.3, 38.5-46.6      0%
3       80.6-112.9, 52.2-60.1       92%     117.6-129.0, 47.1-53.9      0%
4       80.2-113.8, 61.2-68.7       91%     117.6-129.8, 55.2-61.4      0%
5       80.2-112.8, 68.2-76.5       93%     117.5-129.9, 61.7-67.9      0%
6       79.9-90.4, 77.4-84.6        97%     117.6-130.2, 69.0-74.9      0%
7       82.3-112.8, 84.6-95.2       95%     116.9-128.7, 75.5-82.5      0%
======  ==========================  ======  ==========================  ======

3.3 Other conditions
--------------------

The same comparison was made without the setup margin at placement, as the
previous build ran, and on the floorplan of commit 3b12923 (aspect 1.4,
core 166.8 x 119.1 um) with the margin, there with seeds 1 and 2 only. The
placed worst slack is listed below, and in every guided run no lane had
cells on both sides of bank 3.

====================================  ================  ================
Placed worst slack (ps), by seed      Free              Guided
====================================  ================  ================
Commit 9e74cc2 floorplan, no margin   24.9, 32.6, 33.9  52.3, 40.6, 35.9
Commit 3b12923 floorplan, margin 30   35.4, 24.3        34.3, 26.1
====================================  ================  ================

Without the margin the guided placement came out ahead in every seed, and on
the newer floorplan the two are level. Before timing repair, though, the
guided runs on the newer floorplan read -56 ps (the miss path into the AR
address registers) and -23 ps (inside the tree), against +15 and +16 ps
free, and the repair closed both. The floorplan check passes on the guided
placement of the commit 3b12923 floorplan.

3.4 Routed layout
-----------------

The guides were then taken through the whole flow on the floorplan of commit
8e89637 (``make final``), beside the same flow without them. Both runs repair
to the setup margin of 30 ps. The figures are listed below. Timing is the
flow's own at SS (setup) and FF (hold), extracted after detailed routing.

=====================================  =============  =============
Figure                                 Free           Guided
=====================================  =============  =============
Placed worst slack, SS                 +35.4 ps       +34.3 ps
Global route overflow (gcell edges)    8              6
Worst setup slack after the ECO, SS    +47.9 ps       +46.1 ps
Worst hold slack after the ECO, FF     +7.6 ps        +8.2 ps
Detailed route violations              0              0
Standard-cell and macro area           11,398 um2     11,330 um2
=====================================  =============  =============

The routed slack of the two is level within 2 ps, with 68 um2 less area and
two fewer crowded gcell edges guided. The guides stay in the flow, because
they hold the lanes in the arrangement of the design specification in every
run, and the margin, not the placement, now sets the routed slack.

4 Hold buffers of the previous ECO
==================================

The ECO of the previous build inserted 893 hold buffers (BUFx2, RVT). At its
start the worst hold slack at FF was +4.7 ps against the repair's margin of
5 ps, and it ended at +8.2 ps. The 626 buffers of the first layout's ECO
belong to a database that is no longer kept. The buffers are counted below
by the endpoint that each one feeds, following existing buffers.

=====================================================  ========  ============================
Endpoint                                               Buffers   Where
=====================================================  ========  ============================
Scan input (SI) of the row registers                   419       north-east, row registers
Scan inputs of other registers                         244       beside their registers
``src_data`` into the row registers (D)                103       north-east, row registers
``edge_data`` into the edge input logic                35        south-west
Last adder's sum into the score FIFO's input logic     22        south-east
Tag write data into logic at the tag macro             16        south-west
Logic into tree registers (D)                          34        tree, east
Register bridge (D, ``reg_clk``)                       6         south
SRAM write data (bank 2: 4, bank 3: 2, tag: 2)         8         at the macros' pins
Other registers (D and SE)                             6         scattered
=====================================================  ========  ============================

Three quarters of them pad scan shift paths. The flow leaves ``scan_en``
free so that these paths get hold repair, and a scan output drives the next
scan input with no logic between. The chains are stitched by location, so
neighbours in a chain often hang on different leaf gates. In the row
registers a chain runs from a flop behind one beat's gate to a flop behind
another, whose clock comes 27 ps later at FF, against a clock to output of
38 ps. After the ECO, 687 of the 2,054 row registers' scan inputs had less
than 20 ps of hold slack. The ``src_data`` and ``edge_data`` buffers pad port
inputs, whose minimum delay is 0 from the clock's mean arrival. Only 8
buffers went to SRAM inputs, because the stages before had padded those. In
the ECO's database 779 hold buffers stand in front of 516 of the 730 SRAM
inputs, and 771 of them come from the earlier stages. All but 7 of the ECO's
buffers are on ``clk``.

5 Not run
=========

The routed comparison of section 3.4 is one run of each, at the default
seed. The skew of 8 to 36 ps on the lane and tree paths is left to the clock
tree, and the setup margin covers it.
