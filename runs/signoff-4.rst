signoff-4: first make signoff, frozen block and kit update ECO
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit fa8f120, with the build folder
empty. It synthesized the RTL, laid out the frozen block to GDS, ran the kit update ECO on the routed
database and merged its GDS, ran the project's own checks and then the sign-off command on each layout,
one after the other. The whole target took 69 minutes on 8 threads. This was the first layout with the
clock pin on the north edge and the tracker port registers on a branch at the clock port.

.. code-block:: text

   FAIL  sdc          19 of 23 items passed
        fail input_delay/func: trk_prior_beam[0], ... and 18 more: [-0.3192, 0.2708] ns against the mean
             clock arrival at SS (min at most 0, max at least 0.59)
        fail output_delay/func: trk_report_beam[0], ... and 34 more: [0.3192, 0.9092] ns against the mean
             clock arrival at SS (min at most 0, max at least 0.59)
        (and the same two items in the shift mode)
   SIGNOFF FAIL ondatra_chest (not signed off): 27 passed; failed: sdc
   SIGNOFF FAIL ondatra_chest-eco (not signed off): 28 passed; failed: sdc

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block
     - kit update ECO
   * - setup slack at SS
     - +48.4 ps
     - +44.6 ps (extraction with the update's capacitance)
   * - hold slack at FF / SS
     - +3.8 / +12.1 ps
     - +6.4 / +14.3 ps
   * - wire capacitance at SS
     - 105.7 pF
     - 113.9 pF
   * - cells changed by the ECO
     -
     - 1.54% (931 added, 701 resized, 0 removed; 269 resized cells moved a site)
   * - clock insertion at SS, port-register skew
     - 319 ps, 12.0 ps
     - 324 ps, 14.3 ps
   * - clock-pin slew at TT
     - 26.0 ps
     - 26.5 ps
   * - static IR drop, power
     - 1.76%, 107.1 mW
     - 1.78%, 107.4 mW
   * - SLVT share, banned cells
     - 7.4%, 0
     - 7.4%, 0

Every own check passed: the floorplan and scan targets, the census of the synthesized, routed and ECO
netlists, the clock report of both layouts (worst clock slew 50.0 ps at SS), the scan shift through all
16 chains of both netlists, the four-state reset runs and the hand-off views. The tracker outputs met
setup from the clock pin by about 54 ps at SS (own timing of the routed layout).

Diagnosis. The SDCs referred every tracker port to the ``clk_core`` pin, as the requirement counts the
tracker's budget. The locked limits count it from the mean register arrival (about 319 ps), and the
sdc check reads the SDC's delays against that. For the inputs both readings can hold: with their
registers on the common level, the mean arrival is the stricter reference. For the outputs they
cannot, since data that must arrive after the mean arrival cannot also arrive within the 292 ps that
the pin leaves.

Fix. The registers of the tracker inputs return to the common level and the SDCs refer the inputs to
the mean arrival. The outputs stay referred to the pin, and the two output items are listed in the
pending list as a locked limit that misstates the requirement.

Global routing ended 136 tracks over the adjusted capacity after repair (87 after the first global
route), at the pin edges of pilot banks 3 and 4, where the logic that combines the banks' read data
had gathered at the bottom of the middle channels. Soft placement blockages over the channels and the
row's ends, and a placement density of 0.55, followed.
