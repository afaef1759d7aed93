Top hold, run 1
===============

Seven builds of the top to GDS, each in a build folder of its own under ``/var/cache``, against the
target of at most 3,879 hold cells (half of release 1.0's 7,758, which leave out the routed ECO's 375
``port_hold`` cells). Hold cells are counted by name in each routed DEF. Setup is the flow's own on
extracted wires, which read 20 ps below sign-off's for release 1.0 (+16 ps against +36.3 ps).

Release 1.0's census (Hold census, run 1) puts the top's hold cells on two kinds of path. 4,210 cells
start at the fragment ports, whose least delay of 0 ps counts from one register at the mean and pays the
5% derates on the whole tree on both sides, with no common path credited: at SS those paths see 70 to 90
ps between the reference register and the capturing one. Another 1,567 end in the crossbar's output
registers, which capture the intake's skid buffers and the crossbar's select registers. Those capture
ports and hang on the port head, which the tree clocks 35 to 50 ps ahead of the others so that the port
paths need less, and the crossbar pays that lead back. The top's registers leading the slices' by 34 ps
sets few cells: 28 chains start at the slices' outputs and 71 end at their inputs.

A fragment input needs only a few ps at FF before the routed ECO's margin of 35 ps::

     283.41 ^ u_crossbar.ahead[11]$_SDFFE_PP1P_/CLK  (the port delays' reference register)
     297.69 ^ input3333/Y (BUFx3_ASAP7_75t_L)
     336.10 ^ hold8672/Y (HB4xp67_ASAP7_75t_R)
     365.50 ^ port_hold_u_intake_g_link_1__u_buffer_u_skid_q_20_$_DFF_P__D_013633/Y (HB3xp67_ASAP7_75t_R)
     298.21 ^ u_intake.g_link[1].u_buffer.u_skid.q[20]$_DFF_P_/CLK
      64.71   slack (MET)

so each port bit takes one cell from hold repair and another from the ECO.

===== ======================================================== ===== ========== ===========
build change                                                   hold  port_hold  setup (flow)
===== ======================================================== ===== ========== ===========
1.0   release 1.0: ``HB1`` to ``HB4`` and buffers              7,758 375        +16 ps
A     ``HB3`` and ``HB4`` with buffers, slice of Slice hold 7  4,759 502        +13 ps
B     the same on the final slice                              6,380 534        -12 ps
C     buffers barred while hold is repaired                    5,109 327        +14 ps
D     C with the ECO's 35 ps read into the least input delays  6,696 1          +14 ps
E     C with the crossbar's output registers on the port head  4,489 1,008      -11 ps
F     ``HB4`` alone, with buffers                              5,831 497        +6 ps
G     ``HB4`` alone, buffers barred                            4,923 219        +1 ps
===== ======================================================== ===== ========== ===========

Build D gave every port path the ECO's margin in its first repair, so that one cell of the right size
would go in at once. The least delays moved at SS as well, where the port paths had no margin to spare,
and the chains grew to 2.3 cells. Build E put the crossbar's output registers on the port head, so that
the intake and the crossbar shared the lead. The port group then held half the registers, the mean moved
with it, the port registers came 57.5 ps apart (sign-off allows 55.6) and the routed ECO capped at 1,000
port paths. Build G put ``HB4xp67`` (75 ps at SS) on the crossbar's selects, where the residency's paths
into ``u_crossbar.in_data`` are the top's slowest, and left them +0.6 ps. Build C is kept: fewer cells
than B and release 1.0 with the setup of release 1.0.

The top's target is not met. The cells that stay are set by the unit's own ports, whose least delay of
0 ps is the neighbours' contract, against a tree of about 600 ps whose derates no common path credits,
and by the port head's lead, which sign-off holds within 5% of the period at the port registers. The
target stands in ``signoff/pending`` with build C's figure.
