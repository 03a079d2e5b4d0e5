signoff-5: make signoff after the tracker and channel fixes
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit cc80db5 with the pending list of
commit 3d5412e (the layout's inputs are the same in both), and an empty build folder. It took 74
minutes on 8 threads. Against signoff-4 the layout has soft placement blockages over the SRAM channels
and the row's ends, a placement density of 0.55, a buffer at the ``clk_core`` pin that drives the root
buffer and the tracker outputs' branch, the tracker inputs' registers on the common level, and only the
tracker outputs referred to the clock pin.

.. code-block:: text

   OPEN  sdc          21 of 23 items passed
        fail output_delay/func: trk_report_beam[0], ... and 34 more: [0.287, 0.877] ns against the mean
             clock arrival at SS (min at most 0, max at least 0.59) [open: locked limit misstates ...]
        fail output_delay/shift: ... [0.287, 4.287] ns ... [open: ...]
   SIGNOFF OPEN ondatra_chest (not signed off): 27 passed; open: sdc
   SIGNOFF OPEN ondatra_chest-eco (not signed off): 28 passed; open: sdc
   signoff: FAIL: frozen eco

Every other check of both runs passed, and so did every own check. ``make signoff`` fails, as it must
while a run is not SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5, frozen block
     - signoff-5, kit update ECO
   * - setup slack at SS
     - +48.4 ps
     - +25.0 ps
     - +24.2 ps
   * - hold slack at FF / SS
     - +3.8 / +12.1 ps
     - +3.6 / +23.1 ps
     - +8.2 / +27.2 ps
   * - SDC check
     - 4 tracker items fail
     - 2 items open (tracker outputs' least delay)
     - 2 items open
   * - global route overflow, first / after repair
     - 87 / 136 tracks
     - 6 / 10 tracks
     - (ECO routes incrementally)
   * - clock insertion at SS, port-register skew
     - 319 ps, 12.0 ps
     - 287 ps, 11.2 ps
     - 291 ps, 11.0 ps
   * - worst clock slew, all pins and corners (own report)
     - 50.0 ps
     - 49.0 ps
     - 50.5 ps
   * - tracker output registers' insertion at SS
     - about 70 ps
     - 90 ps
     - 92 ps
   * - static IR drop, power
     - 1.76%, 107.1 mW
     - 1.04%, 107.4 mW
     - 1.06%, 107.7 mW
   * - wire capacitance at SS
     - 105.7 pF
     - 98.3 pF
     - 106.0 pF (+7.9%, the update's rules)
   * - cells changed by the ECO
     - 1.54%
     -
     - 1.71% (966 added, 913 resized, 0 removed)
   * - SLVT share, banned cells
     - 7.4%, 0
     - 9.9%, 0
     - 9.8%, 0

The worst setup path of both runs is a tracker input (``trk_prior_slope[8]`` into its port register),
which carries five hold buffers where its hold at FF needs one or two (the hold repair pads endpoints
that meet hold narrowly); the core's own paths have more slack. The tracker outputs, timed from the clock pin, met setup
by 57.6 ps at SS in a separate timing session on the routed layout with the flow's extraction (not
part of ``make signoff``); sign-off's setup check covers them too, as the SDC refers them to the pin.

The first version of this run (commit d531f78, stopped) failed the own clock report: the port's
BUFx4 driver saw the root buffer and the tracker branch on one long wire, with 80 ps of slew at SS.
The buffer at the pin and the root buffer halfway to the trunk brought the worst clock slew to 49 ps.

An attempt to end the channel blockages 15 um below the top of the row, so that the read-data logic
could spread into the upper channels, gave 50 tracks of overflow after the first global route and a
failing SRAM branch size; it was not kept.

Not met: the SDC check's two tracker output items (listed as a locked limit that misstates the
requirement) and the 10 tracks of overflow after repair (listed). Not run: a sign-off with the
locked limits' own reading of the tracker outputs, which no layout can meet together with the
requirement's budget from the pin.
