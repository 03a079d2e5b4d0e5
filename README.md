# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7 at 1.1 GHz with ten `fakeram_256x128` macros and 1,056 spare cells for
metal-only changes after tape-out. It is delivered as the routed frozen block and its kit update ECO,
whose routed database is the tape-out database.

![routed layout with the spare clusters framed](runs/signoff-15.png)

The kit update ECO of release 1.3 in run signoff-15 (257 x 177 um), drawn from its GDS with the wires on
M3 to M9 and a white frame around each of the 32 spare clusters. The SRAM row lies along the south edge,
and `clk_core` enters in the middle of the north edge.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), what a top level needs in the
[integration notes](doc/integration.rst), and the reviews of the plan in the
[design review](doc/design_review.rst). The [release notes](doc/release_notes.rst) give each release
with its commit, figures and build commands, and the runs are recorded in [runs/](runs/README.rst).

## Targets and release 1.3's figures

Release 1.3 recovers power at the same function and outline. Its RTL, frozen at commit f4fce59, holds
release 1.2's counter clear (`CONTROL[1]`), a clock gate for each SRAM macro, the fit's clock gates split
by register stage and gates on the LS stages and the tracker prior table, and its scan stitching gates
the scan outputs with `scan_en`. Release 1.3 is commit a1de25f and is signed off: in its release run
signoff-16, `make signoff` of a clean checkout with the release bars printed SIGNOFF PASS for both
layouts with every own check passing, and gave every figure of run signoff-15, `make signoff` with
`--record`, which the table shows.

| target | limit | frozen block | kit update ECO |
|---|---|---|---|
| `clk_core` setup at SS | 909 ps, slack >= 0 | +40.7 ps | +35.1 ps, with the update's wire capacitance |
| hold at FF and SS | slack >= 0 | +11.2 ps, +32.5 ps | +11.2 ps, +32.5 ps |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in both mode SDCs | same SDCs |
| port budgets: ingress, egress, tracker, register port | 410 / 455 / 590 ps, 40% | met, tracker outputs from the clock pin | met |
| clock slew | 60 ps at every clock pin | 51.6 ps at most at SS, 33.0 ps at the SRAM pins | 52.3 ps at most at SS, 33.0 ps at the SRAM pins |
| port-register skew | 45 ps | 13.7 ps | 13.6 ps |
| slot, fit latency, equalizer latency | 137,500 / 3,600 / 17 cycles | 99,423 / 2,923 / 17 | same RTL |
| power on the workload (estimate) | 75 mW | 69.2 mW (release 1.2: 97.8 mW) | 69.3 mW (release 1.2: 98.0 mW) |
| clock insertion at SS | release 1.3's aim: 260 ps | 258.6 ps (256.7 ps by the sign-off command) | 262.4 ps (260.1 ps by the sign-off command), see below |
| size | about 51,000 instances | 61,241 cells after synthesis, 69,071 placed with the spares | 69,105 placed |
| outline | 1.45:1 at 52%, fixed at RTL freeze | 256.72 x 176.85 um, 56.0% placed with the spares | unchanged |
| SLVT share | 28% of cells | 21.5% of the routed design cells | 21.5% |
| static IR drop | 3% a rail, 5 mW a macro | 0.63% VDD, 0.97% VSS | 0.64% VDD, 0.99% VSS |
| DRC, LVS | clean | pass (DRC on a sample of windows) | pass |
| kit update | 0 banned, <= 5% changed | | 0 banned, 71 cells (0.10%) changed |
| mutants, coverage | 85% and 70% caught, 90% covered | 28 / 30 and 20 / 20, 98.3% of lines | same RTL |

## Building and testing

`make signoff` rebuilds both layouts from the committed files, runs the sign-off command on each
(`signoff/ondatra_chest.toml` and `signoff/ondatra_chest_eco.toml`) and every own check below, and
fails unless every run prints SIGNOFF PASS. Give `SIGNOFF_FLAGS=--record` after a change that moves the
recorded figures, and `SIGNOFF_FLAGS=--release` for a release. Always build at the default of 8
threads, since the digest of the tape-out base holds that count. `build/` holds every result and is not
committed.

| target | what it does |
|---|---|
| `make final`, `make eco-final` | the frozen block's and the kit update ECO's DEF and merged GDS |
| `make views`, `make views-check` | the hand-off views (LEF, Liberty, netlist, SPEF, SDC by mode and corner, pin order) of the kit update ECO and their check against the layout |
| `make base-digest`, `make base-digest-write` | the kit update ECO's layout against `eco/tapeout_base.digest`, and the digest written anew for a new tape-out |
| `make unit-census`, `make census`, `make hold-census` | cells by unit, banned cells and SLVT share, and hold buffers by class |
| `make check-floorplan`, `make spare-census` | floorplan and scan targets, and every spare of each layout against the floorplan's list |
| `make clock-report`, `make clock-report-eco` | insertion, port-register skew, the SRAM gates' arrivals and the slew at every clock pin, in both modes at SS, TT and FF |
| `make scan-shift`, `make scan-shift-eco` | a shift through all 16 scan chains of each netlist |
| `make reset-four-state`, `make reset-four-state-netlist` | a four-state run in which no control output may be unknown after reset, on the RTL and on both routed netlists |
| `make assertions` | the bench's runs with the RTL's assertions checked, the fit's clock gate checks among them |
| `make macro-clock-check` | each SRAM macro's gated clock edges against its accesses on the workload, with the access shares |
| `make picture-spares` | the layout picture above |

Each own check has a `-bad` target that shows it failing on an input from tests/cases. The integration
notes list the hand-off views and give their figures.

The test command that CI calls is `.ci/run`. It runs

```
signoff run signoff/ondatra_chest.toml --only lock,design,bench,mutants,coverage
```

which runs the ten testbench runs against the reference model, the mutation check and coverage. It
then runs the RTL's assertions over the ten runs in the simulator (`make assertions`, with
`assertions-bad` and `assertions-fit-bad`), the SRAM clock edge check (`make macro-clock-check` and its
bad case), the layout flow through placement (`make place`), the equivalence check of the placed
netlist against the RTL (`make equivalence`), `signoff run --early` on the placed layout (`make early`),
the floorplan and scan check (`make check-floorplan`) and the spare census, each also on a known bad
input. For release 1.3 it took 21.7 minutes in a clean clone of commit 9f53145, on 4 cores beside the
run signoff-15.

## Tools

The project needs `signoff`, the installed sign-off command, which is the only judge of sign-off. A
design is signed off only when it prints SIGNOFF PASS. Synthesis, layout, simulation and the
equivalence check are done by installed tools named in the notes of [tools/](tools/README.rst), which
give their versions and which tool runs each step. The flow uses OpenROAD and OpenSTA for pictures and
checks, KLayout for the GDS, Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is
downloaded.

## Open and unchecked

- The kit update ECO's clock insertion is 262.4 ps at SS in the clock report, 2.4 ps above release
  1.3's aim of 260 ps, because the update's wire capacitance slows the frozen block's tree (258.6 ps),
  which the ECO keeps. The specification gives the three steps that were taken toward the aim.
- The power figures are estimates: the SRAM has a typical-only timing and power view and no layout in
  the kit, and every macro is taken at the 5 mW that the specification assumes. The activity comes from
  a run without cell delays, so glitch power is left out. Timing through the SRAMs is derated by 10%.
- At 69.2 mW the power goal of 75 mW alone would pass a dead gate on both grid banks (about 72.8 mW) or
  on pilot banks 0 and 1 (about 74.6 mW). `make macro-clock-check` finds such a gate, on the RTL with
  the project's model of the gate cell, over one workload seed, and not on a netlist.
- The IR drop is computed with every M9 strap fed, as the block's supply pins. The worst VSS point is
  now at a pilot bank's clock gate in its channel. The DRC deck samples its windows, and the abstract
  blocks M1 to M9 over the whole die.
- Three units stay above the requirement's estimates after three attempts each at release 1.1's
  freeze: the fit (29,261 cells against 15,000), the grid build (4,763 against 4,000) and egress and
  control (4,324 against 4,000). The specification gives the reasons. The gates of release 1.3 leave
  the counts nearly unchanged (61,241 cells after synthesis).
- The tracker inputs carry about four hold buffers each (60 in all) where about two match their hold
  (run tracker-input-1). A clock branch of their own could not meet the mean arrival at both corners
  within the 45 ps port-register bound.
- The workload's slot grows by exactly eight times the cycles that the fit adds to a beam, the most
  that the plan allows.
- The sign-off command builds the testbench without assertion checking, so the RTL's assertions,
  the fit's clock gate checks among them, are checked by `make assertions` alone. Four of the fit's
  slot valids (`tag_valid[2]` to `tag_valid[5]`) are never the only valid slot, so dropping one of them
  from its gate's enable changes no edge and no check finds it. The equalizer's phasor queue has no
  check of its own (design review B4).
- The tenth run reads `CORE_STATUS` at offsets 4 to 12 `clk_reg` cycles after the clear's acknowledge.
  A four-phase handshake cannot acknowledge a second access sooner, so offsets 0 to 3 are not tested.
- The timing views are written with `scan_en` free, so that they keep the scan outputs' arcs for scan
  shift, and the views check accepts by name the 32 scan output paths that only the view times in the
  functional mode. With `scan_en` at 1, OpenSTA passes no rising edge through the clock gates, so the
  check has no shift-mode timing for registers behind them, which the sign-off command times.
- The global routes' estimate puts the clock's insertion about a quarter above the extraction, so the
  routing stage repairs no hold (run route-3).
- The spares have no `[[allow]]` entry in the sign-off configurations. The structure check finds nothing
  in them, and an entry that matches no finding fails it (run signoff-11).
- The metal-only stage of release 1.2 is not in this commit. Release 1.2's commit ad47a14 builds it and
  holds the worked flow for a change in metal after tape-out, and `eco/tapeout_base.digest` now holds
  release 1.3's base.
