Runs
====

Each run that decided something has a record beside this file. The table gives the figures of every run
of the layout flow, in the order they were made. Slack is in picoseconds at the slow corner (SS) with the
constraints of the functional mode, or of the mode that the row names (``fast``, the 1.25 GHz grade, from
run fast-1 on); the area is the standard-cell area in square micrometres.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-1
     - 5ede0b0
     - placement
     - -102.6
     - -5,710
     -
     -
     -
     - 11,421
     - place-1.rst
   * - signoff-1
     - a798314
     - routed, whole sign-off
     - +39.4
     - 0
     - +4.1
     -
     - GDS mismatch
     - 14,183
     - signoff-1.rst
   * - route-2
     - 2bcd35a
     - routed, timing sign-off
     - +40.5
     - 0
     - +5.5
     - 107
     - 0 (router)
     - 12,021 at floorplan
     - route-2.rst
   * - eco-1
     - be1ac4c
     - kit update ECO on route-2
     - +28.4
     - 0
     - +6.9
     -
     - 0 (router)
     - 1,632 instances changed
     - eco-1.rst
   * - signoff-2
     - 5e3d100
     - routed, whole sign-off
     - +36.0
     - 0
     - +6.1
     -
     - 0 (deck, sampled)
     - 14,772
     - signoff-2.rst
   * - signoff-3
     - 3c13a94
     - routed, whole sign-off, SIGNOFF PASS
     - +36.0
     - 0
     - +6.1
     -
     - 0 (deck, sampled)
     - 14,772
     - signoff-3.rst
   * - signoff-4
     - fa8f120
     - make signoff: frozen block and ECO, whole sign-off of each
     - +48.4 (ECO +44.6)
     - 0
     - +3.8 (ECO +6.4)
     - 136
     - 0 (deck, sampled)
     - 14,661
     - signoff-4.rst
   * - signoff-5
     - cc80db5
     - make signoff: frozen block and ECO, SIGNOFF OPEN for each (tracker output SDC item)
     - +25.0 (ECO +24.2)
     - 0
     - +3.6 (ECO +8.2)
     - 10
     - 0 (deck, sampled)
     - 15,026
     - signoff-5.rst
   * - signoff-6
     - 0aa40c4
     - make signoff: frozen block and ECO, SIGNOFF OPEN for each (tracker output SDC item)
     - +26.5 (ECO +34.3)
     - 0
     - +0.8 (ECO +6.5)
     - 0
     - 0 (deck, sampled)
     - 14,977
     - signoff-6.rst
   * - route-3
     - ffcffff
     - routed, hold repaired on the extracted wires; no sign-off run
     - +20.3 (flow's extraction)
     - 0
     - +11.9 (flow's extraction)
     - 0
     - 0 (router)
     - not taken
     - route-3.rst
   * - signoff-7
     - 17f2adf
     - make signoff: frozen block and ECO, SIGNOFF PASS for each
     - +35.1 (ECO +12.6)
     - 0
     - +6.3 (ECO +9.1)
     - 1, then 0 after repair
     - 0 (deck, sampled)
     - 14,229
     - signoff-7.rst
   * - signoff-8
     - 5c3772d
     - release 1.0: make signoff, make views and the release runs; SIGNOFF PASS for each
     - +35.1 (ECO +29.7)
     - 0
     - +6.3 (ECO +7.0)
     - 1, then 0 after repair
     - 0 (deck, sampled)
     - 14,229
     - signoff-8.rst
   * - tracker-input-1
     - 4813a66
     - hold repaired on the extracted wires, three variants of an uncommitted clock branch
     - +28.3 to +33.6
     - 0
     - +4.3 to +9.7
     -
     -
     -
     - tracker-input-1.rst
   * - signoff-9
     - ce5a073
     - release 1.1 freeze, routed, sign-off of the frozen block; rtl check failed
     - +46.9
     - 0
     - +7.6
     - not recorded
     - 0 (deck, sampled)
     - 9,022
     - signoff-9.rst
   * - signoff-10
     - e541aa5
     - release 1.1: make signoff, make views and the release runs
     - +43.3 (ECO +37.9)
     - 0
     - +9.1 (ECO +9.3)
     - 0, then 2 edges 2 tracks over the adjusted capacity after repair
     - 0 (deck, sampled)
     - 9,037
     - signoff-10.rst
   * - signoff-11
     - cc96fed
     - release 1.2 in the working build: the three layouts, the sign-off runs with --record and the own checks
     - +46.4 (ECO +37.8, metal-only ECO +37.8)
     - 0
     - +9.7 (ECO +10.0, metal-only ECO +10.0)
     - 0, then 2 edges 2 tracks over the adjusted capacity after repair
     - 0 (deck, sampled)
     - 9,197
     - signoff-11.rst
   * - signoff-12
     - c601999
     - release 1.2 from a clean checkout: make signoff with the release bars, make views; the views check again after 3248546
     - +46.4 (ECO +37.8, metal-only ECO +37.8)
     - 0
     - +9.7 (ECO +10.0, metal-only ECO +10.0)
     - 0, then 2 edges 2 tracks over the adjusted capacity after repair
     - 0 (deck, sampled)
     - 9,197
     - signoff-12.rst
   * - signoff-13
     - 5485a18
     - release 1.2: one whole make signoff of a clean checkout with the release bars, every own check passing; make views
     - +46.4 (ECO +37.8, metal-only ECO +37.8)
     - 0
     - +9.7 (ECO +10.0, metal-only ECO +10.0)
     - 0, then 2 edges 2 tracks over the adjusted capacity after repair
     - 0 (deck, sampled)
     - 9,197
     - signoff-13.rst
   * - signoff-14
     - ad47a14
     - release 1.2 with the scan outputs gated in the metal-only ECO: its sign-off with --record, then one whole make signoff of a clean checkout with the release bars; make views
     - +46.4 (ECO +37.8, metal-only ECO +37.8)
     - 0
     - +9.7 (ECO +10.0, metal-only ECO +10.0)
     - 0, then 2 edges 2 tracks over the adjusted capacity after repair
     - 0 (deck, sampled)
     - 9,197
     - signoff-14.rst
   * - power-1
     - 36eebd0, 6852256
     - release 1.3 trials in the working build: routed and kit update ECO, the sign-off command's power check alone (71.3 mW with the SRAM gates, 69.5 mW with the fit, LS and prior gates)
     - +36.9, then +24.7 (flow's timing after the hold repair)
     - 0
     - +7.1, then +10.5 (flow's timing)
     -
     - 0 (router)
     -
     - signoff-15.rst
   * - clock-1
     - 6852256
     - clock tree stage alone on one placement: larger leaf clusters (283.7 ps at SS), a skew bound of 40 ps (254.4 ps), and the SRAM branch's groups
     - +32.9 to +36.2 (after the tree's repair)
     - 0
     - +20.8 to +22.3 (SS)
     -
     -
     -
     - signoff-15.rst
   * - signoff-15
     - 9f53145
     - release 1.3: make signoff with --record of a clean checkout, SIGNOFF PASS for both layouts and every own check
     - +40.7 (ECO +35.1)
     - 0
     - +11.2 (ECO +11.2)
     - 1 edge 1 track, then 8 edges 8 tracks over the adjusted capacity after repair, all with free tracks
     - 0 (deck, sampled)
     - 9,139
     - signoff-15.rst
   * - signoff-16
     - a1de25f
     - release 1.3: make signoff of a clean checkout with the release bars, SIGNOFF PASS for both layouts and every own check; make views
     - +40.7 (ECO +35.1)
     - 0
     - +11.2 (ECO +11.2)
     - 1 edge 1 track, then 8 edges 8 tracks over the adjusted capacity after repair, all with free tracks
     - 0 (deck, sampled)
     - 9,139
     - signoff-16.rst
   * - fast-1
     - 231a0f6
     - release 1.3's RTL synthesized and laid out in the fast mode (800 ps) in the working build, to the kit update ECO, which the SLVT census stopped
     - -70.3 before placement's repair, +40.8 after it, +31.4 routed, ECO +25.0 (flow's timing, fast mode)
     - 0
     - +11.8 (FF, flow's timing)
     -
     - 0 (router)
     -
     - fast-1.rst
   * - signoff-17
     - a38a9f8
     - release 1.4's head in the working build at 8 threads: the sign-off command with --record on both layouts, and every own check
     - fast +34.0, func +75.7 (ECO fast +29.1, func +74.5)
     - 0
     - +10.8 (ECO +11.0)
     - 3 edges 3 tracks, then 7 edges 7 tracks over the adjusted capacity after repair, all with free tracks
     - 0 (deck, sampled)
     - 9,627
     - signoff-17.rst
   * - signoff-18
     - c3ad8ee
     - release 1.4: make signoff of a clean checkout with the release bars, SIGNOFF PASS for both layouts in all three modes and every own check; make views
     - fast +34.0, func +75.7 (ECO fast +29.1, func +74.5)
     - 0
     - +10.8 (ECO +11.0)
     - 3 edges 3 tracks, then 7 edges 7 tracks over the adjusted capacity after repair, all with free tracks
     - 0 (deck, sampled)
     - 9,627
     - signoff-18.rst
   * - signoff-19
     - 0636beb
     - the handshake mends and the stricter shift and SRAM checks in the working build: make signoff with --record; the floorplan check and the frozen block's crossings in scan shift failed, stopped in the kit update ECO's run
     - fast +32.8 (flow; ECO +26.1)
     - 0
     - +10.5 (flow; ECO +10.6)
     - 12 edges 12 tracks, then 19 edges 21 tracks over the adjusted capacity after repair
     - 0 (deck, sampled)
     - 9,679
     - signoff-19.rst
   * - signoff-20
     - 9a77f82, a6fa3bb
     - make signoff with --record of a clean checkout: SIGNOFF PASS for both layouts in all three modes and every own check (the clone fast-forwarded to a6fa3bb before the views check)
     - fast +33.8, func +73.7 (ECO fast +26.4, func +72.3)
     - 0
     - +10.0 (ECO +10.1)
     - as signoff-19, the same layout
     - 0 (deck, sampled)
     - 9,679
     - signoff-20.rst
