r038: release 1.2's layout timed at 1.6 GHz
============================================

Release 1.2's routed database (a68c35d, the database of r035 and r036) was timed against the
1.6 GHz constraints before any change, in two ways:

* the flow's timing at SS with the extracted parasitics, ``constraints/func_6400.sdc`` read on
  ``build/flow/final/potto_mfi.odb``, with the failing endpoints grouped by
  ``report_failing_classes`` (``scripts/failing_groups.tcl``, at 3ea0415);
* ``signoff run signoff/potto_mfi_6400.toml --only timing -j 4`` with its own output folder, at
  465e57b. It took 1,848 s.

The sign-off gave::

    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.012077 ns (at least 0), u_bridge.reg_wdata[6]$_DFFE_PP_/QN to
            u_sc0.u_cell.g_way[2].u_ram.u_ram/wd_in[6]; 218 of 44696 endpoints miss, by 0.6371 ns in all
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    figures: period_ns=0.625 setup_slack_ns=-0.012077 hold_slack_ns=0.00357
    SIGNOFF FAIL potto_mfi_6400 (not signed off): 7 passed; failed: slack

Its five worst setup paths at SS end on a cell-table SRAM write-data pin (-12.1 ps), the
write-back clock gate of sc1's overlay (-11.7 ps), a C1 write-data register of sc1 (-11.3 ps), a
register read of sc1 (-11.3 ps) and the same SRAM again (-9.2 ps). Hold is unchanged at +3.6 ps
(shift SS), and every clock, exception and electrical item passes at 1.6 GHz.

The flow's timing is a little more pessimistic here, -19.5 ps and 1,082 failing endpoints, TNS
-6,163 ps. By class:

====================================== ========= ============ =============================================
class                                  endpoints worst (ps)   worst endpoint
====================================== ========= ============ =============================================
clock-gate enables                     3         -19.5        ``u_sc1.u_overlay.u_wb_gate.u_icg/ENA``
rewrite and fault queue                621       -12.2        ``u_sc0.u_rewrite.out_data[117]``
cell-table hash                        19        -11.7        ``u_sc0.u_cell.hit[1]``
APB and log                            157       -11.6        ``u_sc1.reg_rdata[6]``
command tracker                        79        -11.6        ``u_sc0.u_tracker.cmd_addr[8]``
overlay                                68        -11.6        ``u_sc0.u_overlay.place_need[1]``
range match                            48        -10.9        ``u_sc1.u_range.hit_1[14]``
other core registers                   49        -10.8        ``u_sc0.counters[94]``
SRAM inputs                            33        -10.6        ``u_log.u_bank1.u_ram/wd_in[50]``
port registers and core-to-port latch  1         -9.4         ``dimm_sc1_cs_n[0]``
scan outputs                           1         -7.3         ``scan_out[3]``
command pipe                           3         -5.1         ``u_sc0.u_pipe.c1_wrdata_en[1]``
====================================== ========= ============ =============================================

Cause. 1.6 GHz takes 41.7 ps off every window. Release 1.2's threshold recovery returned LVT and
SLVT cells to RVT until their paths kept 30 ps at 1.5 GHz, so most endpoints sit at about
30 - 41.7 = -11.7 ps, and no class stands out but the clock-gate enables, which were the worst
path of release 1.2 (+22.2 ps at 1.5 GHz in the flow) and lose the tree below the gate. No path
misses by more than the recovery gave away, so the layout's structure is not the limit.

Fix. Aim the flow at 1.6 GHz: synthesis and placement read the 1.6 GHz constraints, every repair
stage times the 1.5 GHz, 1.6 GHz and shift modes together, and the threshold recovery keeps
15 ps at 1.6 GHz. The first such layout is r039.

Not checked here: power, IR drop and the rest of the sign-off at 1.6 GHz, which r039's database
gets.
