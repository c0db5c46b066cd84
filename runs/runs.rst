Run table
=========

Stage reached, slow-corner setup and hold, global-route overflow, router DRC
count and cell area of each run that decided something. Hold is at the fast
corner once the tree is built, and with ideal clocks before it. The routed
rows give the flow's final report, and their cell area counts logic cells
only. Empty cells were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - lane_first_placement
     - tarn_lane
     - placement
     - -11.8
     - -40.1
     - +43.5
     -
     -
     - 2,650
   * - top_first_placement
     - tarn_eq
     - placement
     - -689.0 (-321.1 inside dsp_clk)
     - -406,485
     -
     -
     -
     - 13,729
   * - placement_repair
     - tarn_lane
     - placement with repair
     - +45.3
     - 0
     - +43.7
     -
     -
     - 2,663
   * - placement_repair
     - tarn_eq
     - placement with repair
     - +70.1
     - 0
     -
     -
     -
     - 13,723
   * - lane_signoff
     - tarn_lane
     - sign-off, SIGNOFF PASS
     - +39.1
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 2,659
   * - top_first_route
     - tarn_eq
     - routed and extracted, trunk report failing
     - +35.1
     - 0
     - +8.2 (FF)
     - 729 tracks at global route
     - 0
     -
   * - top_full_pass, first sign-off
     - tarn_eq
     - routed (flow 89a3fe6, RTL 22c9e03), sign-off stopped at DRC
     - +42.2
     - 0
     - +7.2 (FF)
     - 
     - 0
     - 12,128
   * - top_full_pass, signed layout
     - tarn_eq
     - routed (flow 85cc815, RTL bf37766), full sign-off
     - +44.3
     - 0
     - +7.0 (FF)
     - 292 edges, all with free tracks
     - 0
     - 12,155
   * - top_closure, before the ECO
     - tarn_eq
     - routed (flow c375327, RTL ef65888), trunk report failing
     - +19.6
     - 0
     - +5.8 (FF)
     -
     - 0
     -
   * - top_closure, signed layout
     - tarn_eq
     - routed and two ECO passes (flow c375327, RTL ef65888), full sign-off
     - +19.6
     - 0
     - +5.8 (FF)
     -
     - 0
     - 12,223
   * - release
     - tarn_eq
     - routed anew with both ECO passes in a clean checkout of 7d11c1b (flow c375327, RTL ef65888), ``make signoff`` and release runs
     - +19.6
     - 0
     - +5.9 (FF)
     -
     - 0
     - 12,223
   * - top_closure, wires for every repair
     - tarn_eq
     - ECO of flow decafc0 on the release 1.0 layout, each step routed and extracted before the next
     - +19.6
     - 0
     - +5.9 (FF)
     -
     - 0
     - 12,226
   * - release_1_1
     - tarn_eq
     - routed anew in a clean checkout of bd8c988 (RTL ef65888), ``make signoff`` and release runs
     - +19.6
     - 0
     - +5.9 (FF)
     -
     - 0
     - 12,226
   * - release_1_2, trial 6
     - tarn_eq
     - leaf gates, routed with both ECO passes (flow c31614c), sign-off electrical check failing at the root net
     - +21.0
     - 0
     - +6.5 (FF, flat)
     -
     - 0
     -
   * - release_1_2
     - tarn_eq
     - trim stage at the root (flow faff821), routed with both ECO passes, ``make signoff`` and release runs
     - +32.3
     - 0
     - +13.1 (FF)
     - 446 tracks on 444 edges, none short
     - 0
     - 12,629
   * - release_1_2, second cut
     - tarn_eq
     - M8 and M9 straps of 2.0 um (flow 36bf55f), routed with both ECO passes, ``make signoff`` and release runs
     - +35.5
     - 0
     - +8.9 (FF)
     - 556 tracks on 552 edges, none short
     - 0
     - 12,600
