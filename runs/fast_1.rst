.. ------------------------------------------------------------------
.. fast_1.rst    first layout of the 1.25 GHz grade
.. ------------------------------------------------------------------

==============================================
Run fast-1: first layout of the 1.25 GHz grade
==============================================

1. Purpose
==========

This run took the 1.25 GHz grade (TBE specification, section 13) from the
frozen RTL to GDS for the first time, to see where it stands against the
800 ps clock before any change to the clock structure. Synthesis and
placement are those of 40db00b. The tree, routing and finish stages were
those of e220b5e with its clock gate section left out, so the tree builder
made the gated subtrees as in the released layout. Four threads, all
figures from the flow's own reports on the raised rules.

2. Synthesis and lane areas
===========================

Synthesis at 800 ps on the updated kit, with the wider banned list and RVT
barred, gave 53,578 cells (16,247 registers, 19,747.6 um2), against 50,075
at 941 ps on the installed kit. The estimate missed the clock by 4 ps, on
the output path of ``wr_ready``. SLVT took 3,452 cells (6.4%).

The placement stage checked each lane's synthesized cell area, flip-flops
at their scan size, against its ceiling before placing any cell. Every lane
is within it, as listed below.

=======  ==================  ===========  ==============
Lane     Strip (x, um)       Cells um2    Ceiling um2
=======  ==================  ===========  ==============
0        24.87 to 51.08      1,058.3      1,294.6
1        71.04 to 97.25      1,058.6      1,294.6
2        117.21 to 143.42    1,059.7      1,243.6
3        163.38 to 189.59    1,059.6      1,294.6
4        47.93 to 74.14      1,059.8      1,294.6
5        94.10 to 120.31     1,059.6      1,294.6
6        140.27 to 166.48    1,059.4      1,294.6
7        186.44 to 212.65    1,059.0      1,294.6
=======  ==================  ===========  ==============

3. Placement
============

The first placement read -172 ps at SS with ideal clocks. Setup repair sizes
every cell together and had taken drivers of long wires, such as the AOI21
that drives ``u_ingress.lane_full_error[3]`` across the die, down to xp5
cells, 617 ps of slew at that pin. A second design repair and a short setup
repair on the legal places cured it, and the stage then read +33.7 ps with no
slew violation. The endpoint slack histogram (S2 of TBE design review) put
every endpoint but 18 above 40 ps and most between 120 and 200 ps.

.. code-block:: text

   place    slow  setup WNS    33.7 TNS       0.0   hold WNS    12.7 TNS       0.0
   [  20.000,   40.000): * (10)
   [ 120.000,  140.000): ****** (1118)
   [ 160.000,  180.000): ******************** (3510)
   place    cells 67725  hold buffers 0  buffers 5960  inverters 15368  RVT 261  SLVT 5436 (8.03%)

4. Clock tree and routing
=========================

With the stock gated subtrees the port registers already lay within 16 ps of
the mean arrival at both corners, but the clock gates led their enables'
registers by up to 181 ps after routing, and 130 of the 261 gates by more
than 65 ps. A gate with 125 registers had three buffer levels behind it,
about 110 ps. The routed figures are below.

=================================  =============
Figure                             Final
=================================  =============
Setup at SS, router extraction     -0.2 ps
Hold at FF                         +9.3 ps
Clock latency at SS                343.7 ps
Gates leading by over 65 ps        130 of 261
Placed cells                       71,864
Hold-buffer cells                  4,143
SLVT share                         9.98%
=================================  =============

5. Result
=========

The grade closes near zero on the flow's timing with the stock tree, so the
register paths gained the 93 ps that the specification asks for from
synthesis at 800 ps and the flavour plan. The clock gates did not meet the
65 ps rule, which run fast-2 addressed. A whole sign-off run on this layout
was started and stopped after 13 checks had passed (lock, placement, size,
grid, structure, design, frozen, lvs, crossings, equiv, macros and bench),
because the layout was rebuilt under it. Its figures are not used.
