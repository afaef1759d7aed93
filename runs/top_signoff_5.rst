Top sign-off, runs 5 to 7
=========================

The three runs judge the top of Top routing, run 8, which ``make top`` rebuilt from an empty build
folder at commit e584862 over the slice of Slice sign-off, run 4. Each used four cores.

Run 5 (``--release``) failed two checks and passed the other 29. The ``rebuilt`` check found no
``build/oitc_top/floorplan/power_sources.toml``, because ``make top`` built the supply point file only
for the floorplan target, and the ``record`` check found the cell area 2.4% under the figure recorded
from run 4, because the port registers of run 8 need 375 hold cells where run 5 needed 1,005::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/oitc_top/floorplan/power_sources.toml
    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 4874.6, recorded as 4993.5 (within 99.9)

``make top`` now builds the file (commit 2819f89), and it equals the committed
``signoff/oitc_top.power.toml``. Run 6 (``--record``) then ended SIGNOFF PASS with 30 checks passed and
wrote the new figures, and run 7 (``--release``, out folder ``build/signoff/release/oitc_top``) ended
SIGNOFF PASS with 31 checks passed, the record check among them. Run 7's check lines are in
``runs/signoff/oitc_top.txt``::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frags_per_cycle=16 bench_cycles=3689 synth_cells=19500 die_area_um2=1.084e+05 core_area_um2=1.0642e+05 cell_area_um2=4874.6 wire_length_um=4.8615e+05 power_mw=374.9 period_ns=1.111 setup_slack_ns=0.036279 hold_slack_ns=0.009012 timed_endpoints=29828 exceptions=14 excepted_endpoints=118 max_delays_ns=0.909
    SIGNOFF PASS oitc_top: 31 passed; not applicable: frozen, antenna, faults

From the report of run 6::

    setup/func/SS : 0.036279 ns (at least 0), u_intake.g_link[1].u_buffer.u_head.q[270]$_DFF_P_/QN to u_crossbar.in_data[145]$_DFF_P_/D
    hold/func/FF : 0.009012 ns (at least 0), u_reset.u_request_sync.stage2$_DFF_P_/QN to u_reset.u_request_sync.stage1$_DFF_P_/SI
    port_skew/func/SS/clk : 0.037069 ns (at most 0.05555), u_intake.g_link[0].u_buffer.u_skid.q[33]$_DFF_P_/CLK at 0.576, mean 0.6131; 0 of 2237 port registers over
    drop/VDD : 0.80057 % (at most 1.5), 5.6 mV at g_channel_1__u_fifo_u_macro_rclk_leaf (355.536, 46.71)
    drop/VSS : 0.72757 % (at most 1.5), 5.09 mV at g_channel[1].u_fifo.u_macro (361.714, 31.68)

=====================================  ======================  ======================
figure                                 Top sign-off, run 4     runs 6 and 7
=====================================  ======================  ======================
layout                                 Top routing, run 5      Top routing, run 8
setup at SS, worst                     +40.3 ps                +36.3 ps
hold at FF, worst                      +8.1 ps                 +9.0 ps
port skew ``clk`` at SS (limit 55.6)   53.1 ps                 37.1 ps
port skew ``l2_clk`` at SS (45.5)      9.3 ps                  25.4 ps
static drop VDD, VSS (1.5% each)       0.79%, 0.73%            0.80%, 0.73%
power at TT, workload run              375.2 mW                374.9 mW
die (goal at most 111,000 um2)         108,396 um2             108,396 um2
cell area (top's own cells)            4,993.5 um2             4,874.6 um2
mutants caught, all and control        30 of 30, 19 of 20      30 of 30, 19 of 20
=====================================  ======================  ======================

The layout was built against the constraints that sign it off (Top routing, runs 6 and 7), so the flow
and sign-off now time the same design. The top's own figures of all levels give 130,287 logic cells
for the unit (``all_levels_cells``).

Estimates and what was not checked
----------------------------------

Setup and hold on paths through the FIFO register files and the header SRAM rest on their typical-only
views, derated by 10% on each side, and the power and drop on their typical Liberty power, so these
figures are estimates in that respect. The DRC deck ran on 225 of the top's 1,122 windows, and the
other 897 were not checked. The kit has no LVS deck, so LVS traced the metal to the cells' pins and
extracted no device.
