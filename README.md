# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7 at 1.1 GHz with ten `fakeram_256x128` macros and 1,056 spare cells for
metal-only changes after tape-out. It is delivered as the routed frozen block and its kit update ECO,
whose routed database is the tape-out database.

![routed layout with the spare clusters framed](runs/signoff-14.png)

Release 1.2's metal-only ECO in run signoff-14 (257 x 177 um), drawn from its GDS with the wires on M3
to M9 and a white frame around each of the 32 spare clusters. The SRAM row lies along the south edge,
and `clk_core` enters in the middle of the north edge.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), what a top level needs in the
[integration notes](doc/integration.rst), and the reviews of the plan in the
[design review](doc/design_review.rst). The [release notes](doc/release_notes.rst) give each release
with its commit, figures and build commands, and the runs are recorded in [runs/](runs/README.rst).

## Targets against run signoff-14

Release 1.3 recovers power at the same function and outline. It takes release 1.2's counter clear
(`CONTROL[1]`) into the RTL, gates the clock of each SRAM macro, splits the fit's clock gates by
register stage, and gates the scan outputs with `scan_en` in the scan stitching. Release 1.3 is not
signed off, so the table gives the figures of release 1.2 (commit ad47a14) from its release run
signoff-14, in which the frozen block and the kit update ECO equal run signoff-11 digit for digit.

| target | limit | frozen block | kit update ECO |
|---|---|---|---|
| `clk_core` setup at SS | 909 ps, slack >= 0 | +46.4 ps (func), +755.5 ps (shift) | +37.8 ps, +753.2 ps, with the update's wire capacitance |
| hold at FF and SS | slack >= 0 | +9.7 ps, +30.2 ps | +10.0 ps, +30.3 ps |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in both mode SDCs | same SDCs |
| port budgets: ingress, egress, tracker, register port | 410 / 455 / 590 ps, 40% | met, tracker outputs from the clock pin | met |
| clock slew | 60 ps at every clock pin | met (sign-off clock check, own report) | met |
| port-register skew | 45 ps | met (sign-off clock check) | met |
| slot, fit latency, equalizer latency | 137,500 / 3,600 / 17 cycles | 99,423 / 2,923 / 17 | same RTL |
| size | about 51,000 instances | 61,237 cells after synthesis, 69,494 placed with the spares | 69,521 placed |
| outline | 1.45:1 at 52%, fixed at RTL freeze | 256.72 x 176.85 um, 56.2% placed with the spares | unchanged |
| SLVT share | 28% of cells | 16.6% of the routed design cells | 16.6% |
| static IR drop | 3% a rail, 5 mW a macro | 0.63% VDD, 0.51% VSS | 0.64%, 0.51% |
| power on the workload | 75 mW (release 1.3 goal) | 97.8 mW | 98.0 mW |
| clock insertion at SS | plan: about 250 ps | 288.7 ps | 292.4 ps |
| DRC, LVS | clean | pass (DRC on a sample of windows) | pass |
| kit update | 0 banned, <= 5% changed | | 0 banned, 47 cells (0.07%) changed |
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
| `make views`, `make views-check` | the hand-off views (LEF, Liberty, netlist, SPEF, SDC by mode and corner, pin order) and their check against the layout |
| `make base-digest-write` | writes `eco/tapeout_base.digest` from the kit update ECO's layout, for a new tape-out |
| `make unit-census`, `make census`, `make hold-census` | cells by unit, banned cells and SLVT share, and hold buffers by class |
| `make check-floorplan`, `make spare-census` | floorplan and scan targets, and every spare of each layout against the floorplan's list |
| `make clock-report`, `make clock-report-eco` | insertion, port-register skew and the slew at every clock pin, in both modes at SS, TT and FF |
| `make scan-shift`, `make scan-shift-eco` | a shift through all 16 scan chains of each netlist |
| `make reset-four-state`, `make assertions` | a four-state run of the RTL in which no control output may be unknown after reset, and the bench's runs with the RTL's assertions checked |

Each own check has a `-bad` target that shows it failing on an input from tests/cases. The integration
notes list the hand-off views and give their figures.

The test command that CI calls is `.ci/run`. It runs

```
signoff run signoff/ondatra_chest.toml --only lock,design,bench,mutants,coverage
```

which runs the ten testbench runs against the reference model, the mutation check and coverage. It
then runs the RTL's assertions over the ten runs in the simulator (`make assertions`), the layout flow
through placement (`make place`), the equivalence check of the placed netlist against the RTL (`make
equivalence`), `signoff run --early` on the placed layout (`make early`), the floorplan and scan check
(`make check-floorplan`) and the spare census, each also on a known bad input. For release 1.2 it took
17.6 minutes in a clean clone of commit ad47a14.

## Tools

The project needs `signoff`, the installed sign-off command, which is the only judge of sign-off. A
design is signed off only when it prints SIGNOFF PASS. Synthesis, layout, simulation and the
equivalence check are done by installed tools named in the notes of [tools/](tools/README.rst), which
give their versions and which tool runs each step. The flow uses OpenROAD and OpenSTA for pictures and
checks, KLayout for the GDS, Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is
downloaded.

## Open and unchecked

- Release 1.3 is not signed off. No layout of it has been through the sign-off command yet.
- The SRAM has a typical-only timing and power view and no layout in the kit, so its cells are empty in
  the GDS. Timing through the SRAMs is derated by 10%, and the power and IR drop rest on that view and
  on the 5 mW assumed for each macro, so those figures are estimates.
- The IR drop is computed with every M9 strap fed, as the block's supply pins. The DRC deck samples its
  windows, and the abstract blocks M1 to M9 over the whole die.
- Three units stay above the requirement's estimates after three attempts each at release 1.1's
  freeze: the fit (29,261 cells against 15,000), the grid build (4,763 against 4,000) and egress and
  control (4,324 against 4,000). The specification gives the reasons.
- The tracker inputs carry about four hold buffers each where about two match their hold (run
  tracker-input-1). A clock branch of their own could not meet the mean arrival at both corners within
  the 45 ps port-register bound.
- The workload's slot grows by exactly eight times the cycles that the fit adds to a beam, the most
  that the plan allows.
- The sign-off command builds the testbench without assertion checking, so the RTL's assertions are
  checked by `make assertions` alone. The equalizer's phasor queue has no check of its own (design
  review B4).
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
