Top hold, run 2
===============

Ten builds of the top from its clock tree to GDS, in the main build folder, against two of release
1.1's misses: the top's setup at sign-off (+28.2 ps, against release 1.0's +36.3 ps less the 2 ps
allowed) and its hold cells (5,109 against at most 3,879). A third, the slice's least input delay
(flat timing found u_slice1's inputs 5.8 ps after its registers' mean clock, against 20 ps), is taken
on in the same builds. Figures are the flow's own: setup at SS and hold at FF on extracted wires after
the routed ECO, and the hold cells counted by the stage reports.

Where the setup went
--------------------

Release 1.1's top had 28 ends under 45 ps at SS on sign-off's parasitics, all of them
``u_crossbar.in_data`` registers fed from the residency tiles' gated registers. Each carried one or two
delay cells of hold repair at its D pin, 80 to 105 ps each at SS. The same pins held 46 to 84 ps of hold
at FF, where a cell gives 30 to 43 ps, so most of that delay was not needed::

    u_crossbar.in_data[95]   setup +23.5 ps   hold at FF +72.7 ps   cells hold9362 hold12134
    u_crossbar.in_data[142]  setup +26.5 ps   hold at FF +61.7 ps   cells hold12049 hold9113
    u_crossbar.in_data[191]  setup +38.6 ps   hold at FF +83.9 ps   cells hold11974

The stage logs show why. The clock-tree stage's hold repair found 2,017 ends that missed and put in
3,512 cells. The global-route stage's repair found two that missed, and put in 1,548. Hold repair
without options also pads the ends that meet hold narrowly, so that slack is kept in hand. In the
second stage the padding served almost no end that missed.

Changes
-------

- **Hold recovery** (``flow/top/hold_recovery.tcl``, in the global-route stage after repair). Each delay
  cell of hold repair is taken out again, the last added first, where every path through it keeps 15
  ps at SS and FF without it. Two stricter bounds apply at FF: paths from the input ports keep 35 ps,
  and paths into the slices' inputs keep 30 ps. These are the margins that the routed ECO keeps on
  extracted wires. The cells are named ``hold<N>`` and their masters are HB3 or HB4. Buffers named the
  same way stay: a first trial on the global-route database also took out a BUFx3 that drove an 11 fF
  wire, and ``u_crossbar.in_data[43]`` lost 10 ps of setup.
- **Hold repair on global routes mends only the ends that miss** (the tool's option, ``tools/``).
- **The routed ECO's last hold step** covers three kinds of pin:
  - Paths into the slices' inputs keep 30 ps in the slice's views, as in release 1.1.
  - Each slice input changes no earlier than 20 ps after the slice's registers' mean clock at FF, with
    a margin of 25 ps in build J and 5 ps in builds B to I.
    That clock is the slice's clock pin plus the registers' mean latency inside the slice, 116.0 ps
    over 6,911 registers. The slice's views stage reads that latency at each corner
    (``oitc_slice.ff.clock``). Taken instead as the mean of the view's fastest and slowest register
    (110.8 ps), the slices' clocks came 14 to 21 ps below flat timing's.
  - Every other end keeps 5 ps.
  - From build I, the ECO's slew step runs again after these cells.

Builds
------

===== =============================================== ========= ======= ========= ========= ===== ======== ========
build change                                          recovered kept    port_hold slice     end   setup    hold
===== =============================================== ========= ======= ========= ========= ===== ======== ========
1.1   release 1.1 (Top hold, run 1, build C)          --        5,109   327       10        --    +14 ps   --
A     recovery at 15 ps, every path alike             1,970     3,131   966       68        --    +11 ps   +11 ps
B     A, with the ECO's port and slice margins        1,109     3,992   327       16 (1)    --    +50 ps   -1 ps
C     B, every end keeps 5 ps after routing           1,109     3,992   327       16 (1)    1     +50 ps   +7 ps
D     C, recovery at 10 ps                            1,379     3,722   376       53 (2)    3     +16 ps   +7 ps
E     C, recovery at 12 ps                            1,271     3,830   357       65 (3)    0     +16 ps   +7 ps
F     C, repair on global routes mends misses only    379       3,175   860       71 (10)   0     +38 ps   +7 ps
G     F, and the same in the clock-tree stage         123       2,650   1,005     96 (17)   36    +21 ps   +6 ps
H     F again (see below)                             379       3,175   860       71 (10)   0     +38 ps   +7 ps
I     H, the slew step again after the last cells     379       3,175   860       71 (10)   0     +38 ps   +8 ps
J     I, 25 ps on the slices' least input delay       379       3,175   860       123 (113) 0     +38 ps   +8 ps
===== =============================================== ========= ======= ========= ========= ===== ======== ========

*kept* counts the ``hold<N>`` cells of hold repair that stay. The census and the target count these.
*slice* counts the ECO's cells at the slices' inputs; in brackets, the inputs that the least input delay
set. *end* counts the ECO's cells at other ends.

Notes on the builds:

- **A.** Every path kept 15 ps alike. The ECO then gave 966 port paths a cell of their own, and setup
  fell to +11 ps on port paths that carried those cells.
- **B.** The recovery kept the ECO's port and slice margins, and the ECO's port cells came back to
  release 1.1's count. One scan hop between two crossbar registers missed hold by 0.6 ps after routing:
  the recovery had left it 15 ps on global routes, and the routed clock tree took that.
- **C.** Every end now keeps 5 ps after routing, and that hop took one cell.
- **D and E.** Both lost setup on the same path, ``scan_in[4]`` into ``u_slice0/scan_in[4]``, whose port
  cell from the ECO gave 151 ps at SS behind a weak buffer.
- **F.** The global-route stage's repair put in 2 cells instead of 1,548, and fewer remained to recover.
  The ECO's port cells rose to 860, one cell each, placed at its end. F holds the fewest cells of the
  builds whose setup is near C's.
- **G.** The clock-tree stage's repair also mended misses only. The port step reached its limit of
  1,000 paths, and setup fell to +21 ps.
- **H.** F again, after the list of slice inputs was cut to the slices' own pins. G had stopped in the
  ECO on a clock delay cell whose name begins with ``u_slice0``. H's figures equal F's. Its sign-off
  (Top sign-off 11, and Decal top sign-off 7 beside it) failed ``electrical`` and was stopped:
  ``slice_hold_u_slice2_in_data_126__012846`` drove ``u_slice2/in_data[126]`` at 322 ps, against
  the slice pin's limit of 297.5 ps. The flow's final report had counted no slew miss. Its count read
  the return value of the report command, which is empty, in place of the report text, so it had
  always printed 0. With the count mended, it reads 2 on build H.
- **I.** The ECO's slew step runs again after the slice input and end cells; it resized 4 more
  drivers, and the final count reads 0. Sign-off (Top sign-off 12, Decal top sign-off 8) was stopped
  after its parasitics were written. Flat timing on them found ``u_slice1/in_data[233]`` changing 9.3
  ps after that slice's registers' mean clock, against 20 ps, while the flow had read every input at
  25 ps or more. Set against this flow's extraction, sign-off's put ``u_slice1/clk`` 11.4 ps later at
  FF, and flat timing put the input 7 ps sooner than the top's timing with the slice's view. The
  slices' mean latency from the views stage, 116.0 ps, agreed with flat timing's 117.5 ps.
- **J.** The ECO's margin on the least input delay is 25 ps; 113 inputs took a cell for it. A sign-off
  run of ``slack`` and ``electrical`` alone passed: setup +52.7 ps, hold +7.3 ps. Flat timing on its
  parasitics passed in both modes and all four placements: earliest inputs +40.1, +23.3, +27.2 and
  +39.1 ps, and hold across the boundary +20.5 ps.

Build J is kept. Against release 1.1's first top, it gives:

- hold cells 3,175 (was 5,109), inside the target of 3,879;
- all the top's hold cells, the ECO's included, 4,158 (was 5,446). Release 1.0 had 8,133, so this is
  51.1% of it;
- setup +38 ps in the flow (was +14 ps), and +52.7 ps at sign-off (was +28.2 ps).

The worst setup path in the flow is again ``u_crossbar.in_data[60]``, behind one HB4 that hold still
needs. The whole sign-off runs of build J are in the release record.
