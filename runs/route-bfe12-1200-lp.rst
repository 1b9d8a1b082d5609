Layout of release 1.6 with gated macro clocks
=============================================

Synthesis, placement, routing and the routed ECO of ``bfe12_1200_lp`` with the
grade's flow, the macro clock gates of the plan (Macro clock gating) and the
spare clusters sought by 8 um. Thirteen layouts were routed. Runs 1 to 5 ran
on the work tree before commit 7bd7cda with the changes named below, run 6 is
that commit's build, runs 7 and 8 ran on the work tree before commit aaa9bbc
in a folder of their own, and run 9 is the build of commit 058fa08, which a
second build from its sources repeated exactly (same final DEF and views).
Runs 10 to 13 carry the counter mend (section Counter mend). Figures are the
router's timer on its own extraction (``6_final_summary.txt``); the sign-off of
runs 6, 9, 10 and 13 is in ``signoff-bfe12-1200-lp``.

Macro clock gates
-----------------

Run 1 left the wrapper's ``ICGx1_ASAP7_75t_R`` on each macro and hung the
gate's clock pin where the flow had hung the macro's pin. The gate took 73 ps
at FF into the macro's 25 fF clock pin, so the leads came out from -23 to
+22 ps against the 50 ps target (``4_cts_macro_hang.rpt``)::

  g_pair\[0\].u_pair.g_lane\[0\].u_lane.u_sram.u_macro     243.5     193.5     123.6     -23.2  clknet_3_0_0_core_clk

It was stopped in its ECO, which was adding hold buffers at the macro inputs.
From run 2 the flow sizes each macro gate to ``ICGx4_ASAP7_75t_L`` as it takes
it off the tree and places it beside the macro's pin, and from run 3 it tries
ten nets for each gate. In run 6 the leads at FF are 31 to 65 ps, but one, of
``g_pair[1]`` lane 1, which the hang put at 54 ps on ``clknet_1_0_0``, whose
driver stands 290 um away, came out at 141 ps once the wire to it was
repaired, and the sign-off of run 6 failed the clock slew limit at that
buffer's input::

  fail slew/func/SS: 1 pins over; worst macro_clock_buffer_324059/A 0.3686 ns (at most 0.32)

Run 7 took only nets whose driver lies within 80 um of the pin; the leads fell
to -15 ps for three macros, since the nets near the channels arrive late. Run 8
keeps every candidate and moves the gate's buffer beside a driver that lies
beyond 80 um, so that the buffer and not the tree net drives the long wire. Its
leads are 22 to 85 ps and the router found no slew over the limit. Run 9 has
leads of 36 to 64 ps at FF.

Ingress port paths
------------------

The zero flag is the one new path at the ports, and the ingress inputs need
hold buffers at FF, where the E1 registers are clocked about 40 ps after the
mean that the budgets count from (at SS they are about 55 ps before it):

.. list-table::
   :header-rows: 1

   * - run
     - flags
     - setup at SS
     - hold at FF
     - worst path
   * - 2
     - 3 (64, 64 and 128 bits), cleared in a command slot
     - -18.1 ps
     - +2.6 ps
     - ``in_data[251]`` to ``e1_word_nonzero[2]``: five levels of OR, the AND of the clear, a hold buffer
   * - 3
     - 8 of 32 bits, cleared
     - +11.3 ps
     - +8.4 ps
     - ``in_data[191]`` to ``e1_word_nonzero[5]``: three levels, the AND, three hold buffers
   * - 4
     - 16 of 16 bits
     - +3.0 ps
     - +8.7 ps
     - ``in_data[71]`` to ``e1_word_nonzero[4]``: three levels as synthesized, five hold buffers
   * - 5
     - 32 of 8 bits
     - -61.4 ps
     - +4.6 ps
     - ``in_first`` to ``e1_address[4]``: six hold buffers, in the ingress made denser by 32 OR trees
   * - 6
     - 8 of 32 bits
     - +16.3 ps
     - +7.9 ps
     - ``in_len[3]`` to ``e1_frame_error``; the flags +42 ps or more
   * - 8
     - 8 of 32 bits
     - +11.7 ps
     - +8.5 ps
     - ``in_data[4]`` to ``e1_word_nonzero[0]``
   * - 9
     - 8 of 32 bits
     - +30.9 ps
     - +5.9 ps
     - ``in_first`` to ``e1_address[6]``; the flags +37.8 ps

The clear of a command slot was taken out from run 4, since a slot's valid
bit is low and its flags are never read. The worst path of runs 2 to 9 is
always an ingress input, and it moves from layout to layout by 20 to 60 ps
with the hold buffers that the inputs take at FF, where the E1 registers are
clocked about 40 ps after the mean that the budgets count from. Repairing hold
on those inputs only in the routed ECO, with the setup margin that it keeps,
was not tried. Run 9 is kept::

  Startpoint: in_first (input port clocked by core_clk)
  Endpoint: u_ingress.e1_address[6]$_DFF_P_
                                30.9   slack (MET)

Run 9
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 9
   * - cells (router's count)
     - 69,373, 11,113 um2
     - 66,718, 10,936 um2
   * - setup at SS and FF
     - +16.3 and +177.6 ps
     - +30.9 and +182.4 ps
   * - hold at SS and FF
     - +24.8 and +7.9 ps
     - +28.6 and +5.9 ps
   * - macro clock lead at FF
     - 31 to 141 ps
     - 36 to 64 ps
   * - global route edges over capacity after repair
     - 3, by 1 or 2 tracks
     - 7, by 1 track
   * - router violations
     - 0
     - 0
   * - SLVT share (router's count)
     - 6.5%
     - 5.3%

The spare seek moved 33 of the 42 band and channel clusters, 12 of them to
where no placed cell pin lies in the 12 by 6 um around the centre, and cut
the pins there from 13,010 to 8,205 (in the south band from 8,167 to 5,158,
``spares_seek.csv``). Synthesis gave 46,869 cells with 19,263 registers
(release 1.5: 46,397).

Not run: a partial hold repair of the ingress inputs; a rule that keeps the
macro hang off nets high in the tree.

Counter mend
------------

The counter mend adds one register to ``bfe_core_cfg`` and a testbench run,
and synthesis gave 46,084 cells. Placement, the tree and the macro hang came
out differently from run 9, so four more layouts were routed. Run 10 is the
build of commit 53fc1d0 (the RTL of commit 60c5ddb), runs 11 to 13 ran in a
folder of their own on that commit with the changes below, and run 13 is the
layout of commit 5038a96.

Run 10 failed the spare report on its placed layout, which CI runs::

  spare_report: MISS u_resid.e5_resid[68]$_DFF_P_ of class residual lies 30.2 um from its nearest cluster, bound 27.0 um

The three residual clusters stood at the means of their groups, which the
grouping formed by Euclidean distance, while the report takes the Manhattan
distance to the nearest cluster. The register sat at the upper right of the
residual area, 18.7 um across and 11.6 um up from the nearest centre. Run 12
gave the class a fourth cluster under the same grouping and missed by the
same register at 30.3 um. Run 13 assigns cells by Manhattan distance and moves
each centre to the middle of its members' extent along both diagonals, which
is the point nearest to the farthest member. Worked on run 12's placed cells,
that rule gives 21.3 um with three clusters and 16.3 um with four, against
30.8 and 31.0 um for the means. Run 13 keeps three residual and four ingress
clusters; its farthest residual register is 21.1 um and its farthest ingress
register 15.2 um from a cluster. The south band holds 37,470 cells and gets
19 clusters, one fewer than in run 9, so the base carries 943 spare cells in
49 clusters.

Run 10 also hung the gate of ``g_pair[2]`` lane 1 on ``clknet_1_0_0``, the
second level of the tree, through a buffer beside that net's driver about
290 um away. The placement estimate gave a lead of 54.8 ps at FF, and the
routed layout gave 97.7 ps at FF and 184.4 ps at SS, where the macro's typical
view keeps the read's clock to output at 196 ps. The router read -5.3 ps of
hold at SS on that macro's read data into E4 after the ECO had rerouted 26,495
nets (+5.9 ps before), and the sign-off's timing read +4.0 ps::

  Startpoint: g_pair[2].u_pair.g_lane[1].u_lane.u_sram.u_macro
  Endpoint: g_pair[2].u_pair.g_lane[1].u_lane.e4_word[206]$_DFF_P_
                                        0.0040   slack (MET)

Run 11 added the lead at SS to the hang's measure, counting any part over
100 ps as error. The same net went to ``g_pair[2]`` lane 0 instead (107.5 ps
estimated at SS, 182.4 ps routed), and the router read -3.6 ps at SS and
-0.6 ps at FF. The placement estimate misses a far net's routed lead by 45 to
75 ps at SS, so a bound on it does not keep the hang off such nets, and run 11
was not kept. Run 13, with the flow of run 10 and the new grouping, hung no
gate higher than ``clknet_2_0__f`` (the tree's third level, counting the root's
net as the first) and has leads of 22.5 to 74.0 ps at FF and 57.0 to 139.2 ps
at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
     - run 12
     - run 13
   * - change
     - none
     - lead at SS in the hang
     - four residual clusters
     - Manhattan grouping
   * - setup at SS and FF
     - +21.0 and +211.3 ps
     - +12.3 and +193.0 ps
     - +7.9 and +175.6 ps
     - +42.6 and +203.1 ps
   * - hold at SS and FF
     - -5.3 and +7.2 ps
     - -3.6 and -0.6 ps
     - +26.7 and -2.8 ps
     - +24.4 and +6.5 ps
   * - macro clock lead at FF
     - 9.3 to 97.7 ps
     - 8.8 to 98.0 ps
     - -3.4 to 78.5 ps
     - 22.5 to 74.0 ps
   * - farthest residual register
     - 30.2 um
     - 30.2 um
     - 30.3 um
     - 21.1 um
   * - cells (router's count)
     - 66,286, 10,861 um2
     - 67,993, 10,965 um2
     - 65,441, 10,846 um2
     - 66,948, 10,928 um2
   * - global route edges over capacity after repair
     - 124, by up to 2 tracks
     -
     -
     - 17, by 1 track
   * - router violations
     - 0
     - 0
     - 0
     - 0

Run 13 is kept. Its worst setup path at SS is an ingress input again. Not
run: a hang that measures the lead on the global routes, or that keeps gated
macros off the tree's first two levels outright.
