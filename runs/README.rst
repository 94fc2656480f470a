Runs
====

Each row is one run of the flow. Runs on RTL between commits name the RTL by
the time of its files; those trial versions were not committed. Slack of a
routed run is sign-off's where sign-off ran, else the flow's own extraction.
Records of the runs that decided something are beside this file, and
``signoff.csv`` holds the main figures of each level as the sign-off
command's last recorded runs wrote them (``signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - jec_slice
     - trial 07:12
     - placement
     - -30.4
     - -0.10
     - not run
     - not run
     - not run
     - not recorded
     - ``jec_slice_place.rst``
   * - S2
     - jec_slice
     - trial 07:25
     - placement
     - +9.9
     - 0
     - not run
     - 1,306 tracks (trial global route)
     - not run
     - not recorded
     - ``jec_slice_place.rst``
   * - S3
     - jec_slice
     - commit 6789e78
     - placement
     - +13.5
     - 0
     - not run
     - not run
     - not run
     - 17,611
     - ``jec_slice_place.rst``
   * - S4
     - jec_slice
     - commit b9ef1f6
     - GDS, whole sign-off
     - -19.8 (sign-off)
     - -0.05 (sign-off)
     - +7.1 ps (sign-off)
     - 494 tracks, no edge short
     - 0 router, 0 deck
     - 18,713
     - ``jec_slice_route.rst``
   * - S5
     - jec_slice
     - commit c65ddcd (layout), b938964 (sign-off)
     - GDS, whole sign-off: PASS
     - +26.3 (sign-off)
     - 0
     - +9.6 ps (sign-off)
     - 692 tracks, no edge short
     - 0 router
     - 18,752
     - ``jec_slice_route.rst``
   * - S6
     - jec_slice
     - commit 4272998 (grid for one busy slice)
     - GDS, whole sign-off
     - +28.3 (sign-off)
     - 0
     - +9.5 ps (sign-off)
     - 812 tracks, no edge short
     - 0 router
     - 18,649
     - ``jec_slice_route.rst``
   * - S6a
     - jec_slice
     - trial 04:00 (S5 with a grid of its own for the tag memories)
     - GDS, sign-off ``ir``
     - -77.0 (flow)
     - -5.89 (flow)
     - +1.6 ps (flow)
     - not recorded
     - 0 router
     - not recorded
     - ``jec_slice_route.rst``
   * - S6b
     - jec_slice
     - trial 04:58 (S6 with tag straps 0.312 um wide)
     - GDS, sign-off ``ir`` and ``slack``
     - +31.3 (sign-off)
     - 0
     - +9.3 ps (sign-off)
     - not recorded
     - 0 router
     - not recorded
     - ``jec_slice_route.rst``
   * - T1
     - jesolo_ec
     - trial 07:29
     - placement
     - -480
     - -2,189
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T2
     - jesolo_ec
     - trial 08:11
     - placement
     - -243 and -421 (two runs)
     - -166 and -584
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T3
     - jesolo_ec
     - trial 08:50
     - placement
     - -365
     - -539
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T4
     - jesolo_ec
     - trial 09:00, bank regions
     - placement
     - -3,600
     - not recorded
     - not run
     - placement overflow
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T5
     - jesolo_ec
     - trial 09:40
     - placement
     - -230
     - -153
     - not run
     - 10 edges (trial global route)
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T6
     - jesolo_ec
     - commit 66379c8
     - placement
     - -360
     - -606
     - not run
     - not run
     - not run
     - 248,658 (74% of the core, slices included)
     - ``jesolo_ec_place.rst``
   * - T7
     - jesolo_ec
     - trial rework, not adopted
     - placement
     - -289
     - -315
     - not run
     - not run
     - not run
     - not recorded (88,734 cells)
     - ``jesolo_ec_place.rst``
   * - T8
     - jesolo_ec
     - commit b9ef1f6
     - placement
     - -360.1
     - -605.7
     - not run
     - not run
     - not run
     - not recorded (75,797 cells)
     - ``jesolo_ec_place.rst``
   * - T9
     - jesolo_ec
     - trial 13:55, port register bands
     - placement
     - -304.3
     - -355.6
     - not run
     - not run
     - not run
     - not recorded (77,583 cells)
     - ``jesolo_ec_place.rst``
   * - T10
     - jesolo_ec
     - trial 14:57, port register bands
     - placement
     - -336.6
     - -237.4
     - not run
     - not run
     - not run
     - not recorded (78,621 cells)
     - ``jesolo_ec_place.rst``
   * - T11
     - jesolo_ec
     - commit 83d5446
     - placement
     - -231.5
     - -134.2
     - not run
     - not run
     - not run
     - 250,505 (74% of the core, slices included; 78,621 cells)
     - ``jesolo_ec_place.rst``
   * - T12
     - jesolo_ec
     - commit b9ef1f6
     - clock tree
     - -772 (flow)
     - -7,458
     - -516 ps (flow), 26,700 hold buffers
     - not run
     - not run
     - 251,773
     - ``jesolo_ec_route.rst``
   * - T13
     - jesolo_ec
     - commit b9ef1f6
     - global route (no pin access)
     - -845 (flow, clock tree)
     - not recorded
     - -76 ps (flow, clock tree)
     - 159 edges short
     - not run
     - 249,623
     - ``jesolo_ec_route.rst``
   * - T14
     - jesolo_ec
     - commit b9ef1f6
     - detailed route
     - not extracted
     -
     - not extracted
     - 160 edges short
     - 25,898 router markers
     - not recorded
     - ``jesolo_ec_route.rst``
   * - T15
     - jesolo_ec
     - commit b938964
     - global route (stopped on congestion)
     - -307 (flow, placement), -626 (clock tree)
     - not recorded
     - -77 ps (flow, clock tree)
     - 4,097 edges short
     - not run
     - 251,866
     - ``jesolo_ec_route.rst``
   * - T16, T17
     - jesolo_ec
     - commit b938964
     - detailed route, stopped by hand
     - not extracted
     -
     - not extracted
     - congested at the port strip
     - 10,306 (T16), 431 (T17) after two iterations
     - not recorded
     - ``jesolo_ec_route.rst``
   * - T18
     - jesolo_ec
     - commit 9729761
     - GDS, whole sign-off
     - see ``signoff.rst``
     -
     - see ``signoff.rst``
     - congested at the port strip
     - 329 router markers
     - not recorded
     - ``jesolo_ec_route.rst``, ``signoff.rst``
   * - T19
     - jesolo_ec
     - commit b938964
     - placement, stopped in repair
     - -2,254 (during repair)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T20
     - jesolo_ec
     - commit b938964
     - placement
     - -224.3
     - -58.5
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T21
     - jesolo_ec
     - commit b938964
     - placement
     - -301.5
     - -124.5
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T22
     - jesolo_ec
     - commit b938964
     - detailed route
     - -335.9 (placement)
     - -86.7 (placement)
     - not run
     - up to 136% at the south row's foot, 145% in the spine
     - 3,122 router markers
     - not recorded
     - ``jesolo_ec_place.rst``, ``jesolo_ec_route.rst``
   * - T23
     - jesolo_ec
     - commit b938964
     - placement
     - -374.8
     - -348.8
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T24
     - jesolo_ec
     - commit b938964
     - final stage; no extraction
     - -260.1 (placement)
     - -109.5 (placement)
     - not timed
     - up to 133% at the south row's foot, 137% in the spine
     - 266 router markers
     - 21,584 (placed cells)
     - ``jesolo_ec_place.rst``, ``jesolo_ec_route.rst``
   * - T25
     - jesolo_ec
     - commit b938964
     - GDS; no extraction
     - -260.1 (placement, as T24)
     - -109.5 (placement)
     - not timed
     - as T24
     - 61 router markers
     - 21,584 (placed cells)
     - ``jesolo_ec_route.rst``
   * - T26
     - jesolo_ec
     - trial 03:38 (port stage)
     - placement
     - -374.7
     - -347.1
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T27
     - jesolo_ec
     - trial 03:38 (port stage)
     - placement
     - -621.3
     - -453.6
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T28a
     - jesolo_ec
     - commit b938964
     - placement
     - -261.6
     - -89.6
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T28b
     - jesolo_ec
     - commit b938964
     - placement
     - -298.6
     - -102.4
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T29
     - jesolo_ec
     - this record's commit
     - GDS; no extraction
     - -332.2 (placement)
     - -77.2 (placement)
     - not timed
     - congestion report as T24, tightest at the channel mouth (x = 205 um)
     - 20 router markers, two of them M7 shorts between NoC port nets
     - not recorded
     - ``jesolo_ec_place.rst``, ``jesolo_ec_route.rst``
   * - T30a
     - jesolo_ec
     - commit 593db12, trial flow
     - detailed route, stopped
     - -228.2 (placement)
     - -79.8 (placement)
     - not timed
     - 215,302 tracks
     - 2,107 router violations after iteration 4
     - 250,411 at placement
     - ``jesolo_ec_place.rst``
   * - T30b
     - jesolo_ec
     - commit 593db12, trial flow
     - detailed route, stopped
     - -233.1 (placement)
     - -66.8 (placement)
     - not timed
     - 222,486 tracks
     - 3,285 router violations after iteration 3
     - 250,606 at placement
     - ``jesolo_ec_place.rst``
   * - T31
     - jesolo_ec
     - trial 00:58 (commit 9b087b3 and the report credit change)
     - placement
     - -388.2
     - -464.9
     - not run
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T32
     - jesolo_ec
     - commit 593db12 (T29's placement and clock tree), route stage of this
       record's commit
     - GDS; no extraction
     - -332.2 (placement, as T29)
     - -77.2 (placement, as T29)
     - not timed
     - 193,912 tracks (T29: 195,570)
     - 20 router markers, nine of them shorts (six on M7 between NoC port
       nets)
     - not recorded
     - ``jesolo_ec_route.rst``
   * - T34
     - jesolo_ec
     - commit af611dc, trial floorplan (pins clear of the M7 straps)
     - GDS
     - -233.4 (placement)
     - -63.6 (placement)
     - not timed
     - 192,921 tracks
     - 48 router markers, four of them M7 shorts at the NoC group's east end
     - 251,374 at placement
     - ``jesolo_ec_route.rst``
   * - T35
     - jesolo_ec
     - commit af611dc, trial pin order (NoC control pins at the group's west
       end)
     - GDS
     - -310.7 (placement)
     - -136.0 (placement)
     - not timed
     - 273,544 tracks
     - 17 router markers, one of them an M7 short
     - not recorded
     - ``jesolo_ec_route.rst``
   * - T33a
     - jesolo_ec
     - commit 593db12 (T32's placement), trial clock tree stage
     - clock tree, stopped
     - as T32
     - as T32
     - 8,419 ends miss at the fast corner; 22,211 hold buffers before the
       repair's cap
     - not run
     - not run
     - not recorded
     - ``jesolo_ec_place.rst``
   * - T33b
     - jesolo_ec
     - trial 15:35 (commit 9f7dfa8 with eight clock gates a bank register)
     - clock tree
     - -256.9 (placement), -943.4 (clock tree)
     - -127.6 (placement), -5,194 (clock tree; T32 -4,989)
     - not timed
     - not run
     - not run
     - 251,768 at placement
     - ``jesolo_ec_place.rst``
   * - T36
     - jesolo_ec
     - commit 4ed8c01 (rotating tracker picks), S5's slice views
     - GDS; no extraction
     - -301.5 (placement), -829.8 (clock tree)
     - -127.6 (placement)
     - -60.3 ps (clock tree, fast corner)
     - 221,371 tracks
     - 3 router markers, all M7 shorts (two between NoC port nets at
       x = 563 um, one between rsp_data[14] and rsp_data[518] at x = 280 um)
     - 250,115 at placement
     - ``jesolo_ec_route.rst``
   * - T37
     - jesolo_ec
     - commit 4272998 (S6's slice views)
     - GDS; no extraction
     - -241.9 (placement), -757.5 (clock tree)
     - -175.4 (placement)
     - -59.6 ps (clock tree, fast corner)
     - 362,175 tracks
     - 166 router markers, most in the spine near (204, 153) um, six M7
       shorts at the NoC group's east end; a reroute of their nets left 157
     - 250,711 at placement
     - ``jesolo_ec_route.rst``
   * - T38
     - jesolo_ec
     - commit 4272998, flow with repair at the tree and the global routes
     - GDS; no extraction
     - -124.1 (placement), -271.6 (clock tree)
     - -12.2 (placement)
     - -47.5 ps (clock tree)
     - 251,489 tracks (295,692 after the repair)
     - 204 router markers, at the west channel mouth
     - 247,840 at placement
     - ``jesolo_ec_route.rst``
   * - T39
     - jesolo_ec
     - commit 4272998, flow of commit c930fd0 (density limit at the west
       channel mouth, reroute of the marked nets)
     - GDS, extracted
     - -105.9 (placement), -294.6 (clock tree), -467.7 (flow's extraction),
       -517.3 (sign-off)
     - -3.6 (placement), -366.5 (flow's extraction)
     - -53.9 ps (sign-off, fast corner)
     - 187,482 tracks (221,765 after the repair)
     - 6 router markers after the detailed route, none after the reroute
     - 256,565 routed
     - ``jesolo_ec_route.rst``
   * - T40
     - jesolo_ec
     - as T38, routability-driven timing placement
     - clock tree (stopped: placement identical to T38's)
     - -124.1 (placement)
     - -12.2 (placement)
     - not run
     - not run
     - not run
     - 247,840 at placement
     - ``jesolo_ec_route.rst``
   * - T41
     - jesolo_ec
     - as T39, a second density limit at the spine's east side
     - detailed route (stopped after three iterations, 13,249 violations)
     - -172.5 (placement), -396.6 (clock tree)
     - -11.6 (placement)
     - -43.3 ps (clock tree)
     - 590,828 tracks (559,247 after the repair)
     - not reached
     - 248,259 at placement
     - ``jesolo_ec_route.rst``
   * - T42
     - jesolo_ec
     - commit 4272998, flow of commit 165f960 (T39 with the port nets that
       went round routed again)
     - GDS, extracted, sign-off (partial)
     - -105.9 (placement), -376.8 (flow's extraction), -429.7 (sign-off)
     - -365.2 (flow's extraction)
     - -53.9 ps (sign-off, fast corner)
     - 187,482 tracks (221,765 after the repair)
     - none after the reroute; sign-off's LVS clean
     - 256,565 routed
     - ``jesolo_ec_route.rst``, ``signoff.rst``
