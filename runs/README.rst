Runs
====

Each row is one run of the flow at full size. Setup figures are at SS with 5% derates and 20 ps of
uncertainty. Hold is at SS with ideal clocks for placed runs, and the worst of SS, TT and FF for
routed ones. Figures are the flow's own timing unless the record names the sign-off command. Records of the runs
that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func (ps)
     - TNS func (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells
     - cell area (um2)
     - record
   * - r001
     - cb54494, bc7b8ed
     - placement, 56 descriptors, core 227.2 um
     - +37.1
     - 0
     - -6.7 (ideal clocks)
     - 0
     - not routed
     - 98,853
     - 16,930
     - `r001 <r001_first_placement.rst>`_
   * - r002
     - bc7b8ed
     - placement at 26, 28 and 32 descriptors
     - see record
     - 0
     - see record
     - 0
     - not routed
     - 84,618 to 87,286
     - 14,084 to 14,660
     - `r002 <r002_sizing.rst>`_
   * - r003
     - b85088e
     - placement and scan stitch, 27 descriptors, core 220 um
     - +26.3
     - 0
     - -6.4 (ideal clocks)
     - 0
     - not routed
     - 85,422
     - 14,184
     - `r003 <r003_outline.rst>`_
   * - r004
     - c361f0e
     - placement, power grid for the bump feed
     - +26.3
     - 0
     - -6.5 (ideal clocks)
     - 0
     - not routed
     - see record
     - see record
     - `r004 <r004_power_grid.rst>`_
   * - r005
     - before 1db42c0
     - GDS, trial of the back-end scripts on the r003 placement
     - +20.2
     - 0
     - +6.6
     - 0
     - not counted
     - see record
     - see record
     - `r005 <r005_backend_trial.rst>`_
   * - r006
     - d6590c9
     - GDS
     - +11.8
     - 0
     - +5.9 (FF)
     - 0
     - 11
     - 95,554
     - 15,122
     - `r006 <r006_first_route.rst>`_
   * - r007
     - d6590c9 with SRAMs apart
     - final database, stopped by the clock check
     - see record
     - see record
     - see record
     - 0
     - 0
     - see record
     - see record
     - `r007 <r007_macro_gaps.rst>`_
   * - r008
     - d6590c9
     - sign-off of the r006 database
     - slack passes
     - 0
     - slack passes
     - 0
     - see record
     - 78,091 synthesized
     - see r006
     - `r008 <r008_signoff.rst>`_
   * - r009
     - bde7762
     - GDS
     - -257.6
     - -258.7
     - +6.9 (FF)
     - 0
     - 11
     - see record
     - see record
     - `r009 <r009_scan_port_timing.rst>`_
   * - r010
     - bde7762 with chain 15's ports on clk_phy
     - final database, stopped by the clock check
     - +1.9 (ECO)
     - 0
     - -1.5 (shift FF, ECO)
     - 0
     - 11
     - see record
     - see record
     - `r010 <r009_scan_port_timing.rst>`_
   * - r011
     - ac5f1b3
     - GDS
     - +13.7
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 95,425
     - 15,201
     - `r011 <r011_clean_route.rst>`_
   * - r012
     - 1d86a87
     - whole sign-off of the r011 database, SIGNOFF PASS
     - +16.4 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - 95,425
     - 15,201
     - `r012 <r012_signoff.rst>`_
   * - r013
     - 02dbc4e
     - GDS, quadrant balance
     - +14.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 95,245
     - 15,248
     - `r013 <r013_quadrant_balance.rst>`_
   * - r014
     - befb597
     - whole sign-off of the r013 database, SIGNOFF PASS
     - +18.6 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0
     - 95,245
     - 15,248
     - `r014 <r014_signoff.rst>`_
   * - r015
     - ef28974, before the stitch by clock gate
     - GDS, spare cells, chains end on their ports' clock
     - +24.4
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - see record
     - see record
     - `r015 <r015_spares_chain_ends.rst>`_
   * - r016
     - ef28974
     - GDS, chains by clock gate
     - +11.9
     - 0
     - +3.8 (shift, SS)
     - 0
     - 0
     - see record
     - 15,102
     - `r016 <r016_chains_by_clock_gate.rst>`_
   * - r017
     - bd31be1
     - GDS and views, clock wires from the extraction rules
     - +28.1
     - 0
     - +0.8 (shift, SS)
     - 0
     - 0
     - 91,753
     - 15,020
     - `r017 <r017_clock_wire_estimate.rst>`_
   * - r018
     - b63e2bd
     - GDS and views, SRAM taps from any shared net
     - +16.8
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 91,362
     - 14,942
     - `r018 <r018_sram_taps.rst>`_
   * - r019
     - 8e5da99
     - whole sign-off of the r018 database, rebuilt from an empty folder, with --record, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 91,344
     - 14,942
     - `r019 <r019_signoff.rst>`_
   * - r020
     - b63e2bd
     - three further DRC draws of the r018 layout
     - 
     - 
     - 
     - 
     - 0 in each
     - 
     - 
     - `r020 <r020_drc_draws.rst>`_
   * - r021
     - ddaa6c8
     - release run (make release), SIGNOFF PASS at the release bars, release 1.0
     - +19.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 91,344
     - 14,942
     - `r021 <r021_release.rst>`_
   * - r022
     - 0cccadd, 4c89a0e
     - CI with the function checks beside the flow
     - see r021
     - 0
     - see r021
     - 0
     - 0
     - 91,344
     - 14,942
     - `r022 <r022_ci_parallel.rst>`_
   * - r023
     - 0cccadd, 50d5b32
     - rebuild of release 1.0, then the ECO of release 1.1 on it, routed
     - +6.4
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 91,344
     - 14,942
     - `r023 <r023_eco_inject.rst>`_
   * - r024
     - 50d5b32
     - whole sign-off of the ECO with the record, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 91,344
     - 14,942
     - `r024 <r024_eco_signoff.rst>`_
   * - r025
     - f890b90
     - release run (make release) of both configurations, SIGNOFF PASS at the release bars, release 1.1
     - +19.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 91,344
     - 14,942
     - `r025 <r025_release.rst>`_
   * - r026
     - 5d7d71c
     - release 1.1 folded into the RTL, on release 1.0's floorplan, routed
     - +27.7
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - not kept
     - 15,018
     - `r026 <r026_fold_in.rst>`_
   * - r027
     - abbcb9a (scratch)
     - first floorplan by the data flow, regions fencing global placement, routed
     - +10.0
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - see record
     - see record
     - `r027 <r027_first_regions.rst>`_
   * - r028
     - abbcb9a (scratch)
     - tag ways facing W3, core-centre tree, routed; tag ways moved alone, to global route
     - -6.0
     - -6.0
     - +6.7 (FF)
     - 0
     - 0
     - see record
     - see record
     - `r028 <r028_sram_channels.rst>`_
   * - r029
     - abbcb9a (scratch)
     - sc0 region widened, and with routability-driven placement, routed
     - -14.3, -137.5
     - see record
     - +7.2 (FF)
     - 0
     - 0
     - see record
     - see record
     - `r029 <r029_wider_sc0.rst>`_
   * - r030
     - abbcb9a (scratch)
     - seven places of sc1's tag ways, to global route or routed
     - +17.9 to +32.4 where routed
     - 0
     - see record
     - 0
     - 0
     - see record
     - see record
     - `r030 <r030_tag_ways.rst>`_
   * - r031
     - abbcb9a, d97d0dc
     - floorplan of release 1.2, routed, GDS and views
     - +21.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 94,812
     - 15,190
     - `r031 <r031_release_floorplan.rst>`_
   * - r032
     - d97d0dc
     - whole sign-off with the record, SIGNOFF FAIL (exceptions, fixed) with two goals open
     - +28.3 (sign-off)
     - 0
     - +3.9 (sign-off, shift TT)
     - 0
     - 0
     - 94,815
     - 15,190
     - `r032 <r032_signoff.rst>`_
   * - r033
     - 7f94482
     - release run from a fresh clone, SIGNOFF FAIL at the release bars (rebuilt, fixed after; goals open)
     - +28.3 (sign-off)
     - 0
     - +3.9 (sign-off, shift TT)
     - 0
     - 0
     - 94,815
     - 15,190
     - `r033 <r033_release.rst>`_
   * - r034
     - d9e81c9 (scratch), 9f85424
     - placement density and the placement repair's buffers, routed, power checked
     - +17.0 to +35.4; +26.8 committed
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - see record
     - see record
     - `r034 <r034_density_rebuffering.rst>`_
   * - r035
     - 992d24a
     - LVT clock leaves and threshold recovery in the ECO stage, GDS and views, power checked
     - +22.2
     - 0
     - +5.1 (shift SS)
     - 0
     - 0
     - 93,452
     - 15,064
     - `r035 <r035_power_recovery.rst>`_
   * - r036
     - 220dcf2
     - whole sign-off with the record, SIGNOFF PASS, every goal met
     - +20.0 (sign-off)
     - 0
     - +3.6 (sign-off, shift SS)
     - 0
     - 0
     - 93,452
     - 15,064
     - `r036 <r036_signoff.rst>`_
   * - r037
     - a68c35d
     - release run from a fresh clone, SIGNOFF PASS at the release bars
     - +20.0 (sign-off)
     - 0
     - +3.6 (sign-off, shift SS)
     - 0
     - 0
     - 93,452
     - 15,064
     - `r037 <r037_release.rst>`_
   * - r038
     - a68c35d timed at 465e57b
     - release 1.2's database against the 1.6 GHz constraints, sign-off timing only, SIGNOFF FAIL
       on setup
     - -12.1 at 1.6 GHz (sign-off), -19.5 (flow)
     - -637 (sign-off), -6,163 (flow)
     - +3.6 (sign-off, shift SS)
     - 0
     - 0
     - 93,452
     - 15,064
     - `r038 <r038_baseline_1600.rst>`_
   * - r039
     - 64a6280, c9e2e04
     - final, synthesis, placement and repairs aimed at 1.6 GHz
     - +15.0 at 1.6 GHz, +46.4 at 1.5 GHz
     - 0
     - +0.9 (shift FF)
     - 0
     - 0
     - 92,268
     - 15,040
     - `r039 <r039_layout_1600.rst>`_
   * - r040
     - c9e2e04, views 3ea7179
     - whole sign-off at 1.5 GHz with the record, SIGNOFF PASS, every goal met
     - +41.1 (sign-off)
     - 0
     - +6.3 (sign-off, func FF)
     - 0
     - 0
     - 92,268
     - 15,040
     - `r040 <r040_signoff_1500.rst>`_
   * - r041
     - c9e2e04 with 4ef7762, views 3ea7179
     - whole sign-off at 1.6 GHz with the record, SIGNOFF PASS, every goal met
     - +9.8 at 1.6 GHz (sign-off)
     - 0
     - +6.3 (sign-off, func FF)
     - 0
     - 0
     - 92,268
     - 15,040
     - `r041 <r041_signoff_1600.rst>`_
   * - r042
     - 8b4c015
     - release run from a fresh clone, SIGNOFF PASS at the release bars in both configurations
     - +41.1 at 1.5 GHz, +9.8 at 1.6 GHz (sign-off)
     - 0
     - +6.3 (sign-off, func FF)
     - 0
     - 0
     - 92,268
     - 15,040
     - `r042 <r042_release.rst>`_
   * - r043
     - 8089958, 92e5ce6
     - final, release 1.4's first RTL repairs; sign-off timing only at 1.6 GHz on 8089958, 39 of 39
       items
     - +7.0 and +8.8 at 1.6 GHz, +7.7 at 1.6 GHz (sign-off, 8089958)
     - 0
     - +6.5 (func FF, 8089958)
     - 0
     - 0
     - 94,841 (8089958)
     - not kept
     - `r043 <r043_layout_repairs.rst>`_
   * - r044
     - b374b60
     - final, the reviewed crossing; final check FAIL on three scan outputs at 1.6 GHz, sign-off
       timing only at 1.6 GHz 39 of 39 items
     - -14.5 at 1.6 GHz, +27.2 at 1.5 GHz; +14.1 at 1.6 GHz (sign-off)
     - -24.2 at 1.6 GHz
     - +5.9 (shift FF)
     - 0
     - 0
     - 94,189
     - 15,224
     - `r044 <r044_layout_review.rst>`_
   * - r045
     - 77450a8
     - final, the ECO with 30 ps more external delay on the scan ports; every final check passes
     - +15.0 at 1.6 GHz, +46.4 at 1.5 GHz
     - 0
     - +5.9 (shift FF)
     - 0
     - 0
     - 94,189
     - 15,224
     - `r045 <r045_layout.rst>`_
   * - r046
     - 9d94d22 (layout of r045)
     - whole sign-off at 1.5 GHz with the record, SIGNOFF PASS, every goal met
     - +45.4 (sign-off)
     - 0
     - +6.4 (sign-off, func FF)
     - 0
     - 0
     - 94,189
     - 15,224
     - `r046 <r046_signoff_1500.rst>`_
   * - r047
     - 9d94d22 (layout of r045)
     - whole sign-off at 1.6 GHz with the record, SIGNOFF PASS, every goal met; own checks pass
     - +14.1 at 1.6 GHz (sign-off)
     - 0
     - +6.4 (sign-off, func FF)
     - 0
     - 0
     - 94,189
     - 15,224
     - `r047 <r047_signoff_1600.rst>`_
   * - r048
     - the RTL of 4a882f6 without its head release
     - final; stopped at the bench, whose queue run failed on this RTL, so the RTL changed and the layout was not kept
     - +5.7 at 1.6 GHz, +46.7 at 1.5 GHz
     - 0
     - +2.9 (shift FF)
     - 0
     - 0
     - not counted
     - not counted
     - in `r049 <r049_layout.rst>`_
   * - r049
     - 4a882f6
     - final, the fault-queue repair laid out from synthesis; every final check passes
     - +7.3 at 1.6 GHz, +37.6 at 1.5 GHz
     - 0
     - +6.5 (func and shift FF)
     - 0
     - 0
     - 97,748
     - 15,497
     - `r049 <r049_layout.rst>`_
   * - r050
     - f9ca55e (layout of r049)
     - whole sign-off at 1.5 GHz with the record, SIGNOFF PASS, every goal met
     - +40.2 (sign-off)
     - 0
     - +7.7 (sign-off, func FF)
     - 0
     - 0
     - 97,748
     - 15,497
     - `r050 <r050_signoff_1500.rst>`_
   * - r051
     - f9ca55e (layout of r049)
     - whole sign-off at 1.6 GHz with the record, SIGNOFF PASS, every goal met; own checks pass
     - +9.0 at 1.6 GHz (sign-off)
     - 0
     - +7.7 (sign-off, func FF)
     - 0
     - 0
     - 97,748
     - 15,497
     - `r051 <r051_signoff_1600.rst>`_
