# ondatra_chest

ondatra_chest is the uplink channel estimator and combiner of an NTN payload's baseband die, with
intra-slot Doppler-drift tracking. For each beam it turns up to four DMRS symbols into per-pilot
least-squares estimates, fits the phase drift of every fit group against the beam tracker's prior,
builds a channel grid in two SRAMs, and equalizes the beam's data symbols into one stream of
subcarriers with a SINR figure. One instance serves eight beams per 125 us slot. The block is
implemented flat on ASAP7, with ten `fakeram_256x128` macros and 1,056 spare cells for metal-only
changes after tape-out, and one layout serves two speed grades, with `clk_core` at 1.1 GHz and at
1.25 GHz. It is delivered as the routed frozen block and its kit update ECO,
whose routed database is the tape-out database.

![routed layout with the spare clusters framed](runs/signoff-17.png)

The kit update ECO of release 1.4 in run signoff-17 (257 x 177 um), drawn from its GDS with the wires on
M3 to M9 and a white frame around each of the 32 spare clusters. The SRAM row lies along the south edge,
and `clk_core` enters in the middle of the north edge, beside the tracker outputs.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), what a top level needs in the
[integration notes](doc/integration.rst), and the reviews of the plan in the
[design review](doc/design_review.rst). The [release notes](doc/release_notes.rst) give each release
with its commit, figures and build commands, and the runs are recorded in [runs/](runs/README.rst).

## Targets and release 1.4's figures

Release 1.4 adds a 1.25 GHz speed grade to release 1.3's block (commit a1de25f, signed off at 1.1 GHz),
in one layout: a third timing mode, `fast`, with `clk_core` at 800 ps and the requirement's shares of
the period at the ports, in which synthesis and every setup repair of the layout are timed. Its RTL,
frozen at commit 420db25, cuts two of the three path groups that took more than 800 ps before
placement's repair (the third is listed below), the layout swaps SLVT cells back to LVT after each repair, and the tracker outputs and their registers stand
beside the `clk_core` pin. Release 1.4 is commit c3ad8ee and is signed off in both grades: in its release
run signoff-18, `make signoff` of a clean checkout with the release bars printed SIGNOFF PASS for both
layouts in all three modes with every own check passing, and gave every figure of run signoff-17, the
sign-off command with `--record` on the same layout, which the table shows.

| target | limit | frozen block | kit update ECO |
|---|---|---|---|
| `clk_core` setup at SS, 1.25 GHz (`fast`) | 800 ps, slack >= 0 | +34.0 ps | +29.1 ps, with the update's wire capacitance |
| `clk_core` setup at SS, 1.1 GHz (`func`) | 909 ps, slack >= 0 | +75.7 ps | +74.5 ps |
| hold at FF and SS, every mode | slack >= 0 | +10.8 ps, +31.8 ps | +11.0 ps, +31.6 ps |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs) | in all three mode SDCs | same SDCs |
| port budgets, 1.1 GHz: ingress, egress, tracker, register port | 410 / 455 / 590 ps, 40% | met, tracker outputs from the clock pin | met |
| port budgets, 1.25 GHz | 360 / 400 / 520 ps, 40% | met | met; at SS the tracker outputs keep +40.4 ps (clock-to-output at most 212.6 of 253 ps) and the tracker inputs +42.1 ps |
| crossings and raw resets | 800 ps in every mode | met | met |
| clock slew | 60 ps at every clock pin | 44.1 ps at most at SS, 33.2 ps at the SRAM pins | 45.9 ps at most at SS, 33.2 ps at the SRAM pins |
| port-register skew | 40 ps at 1.25 GHz | 13.7 ps | 13.8 ps |
| slot, fit latency, equalizer latency | 137,500 / 3,600 / 17 cycles | 99,423 / 2,923 / 17, the fit at N = 4, g = 2 with the DMRS on symbols 2, 5, 8 and 11 | same RTL |
| power on the workload at 1.25 GHz (estimate) | 75 mW | 72.1 mW | 72.3 mW |
| power on the workload at 1.1 GHz (estimate, for information) | | 69.6 mW (release 1.3: 69.2 mW) | not run |
| clock insertion at SS | | 249.6 ps in the clock report (246.2 ps by the sign-off command) | 253.2 ps in the clock report (249.4 ps by the sign-off command) |
| size | about 51,000 instances | 64,761 cells after synthesis, 73,352 placed with the spares | 73,407 placed |
| outline | 1.45:1 at 52%, fixed at RTL freeze | 256.72 x 176.85 um, 52.9% filled at the floorplan | unchanged |
| SLVT share | 28% of cells | 7.5% of the routed design cells, 12.8% synthesized | 7.5% |
| static IR drop at 1.25 GHz | 3% a rail, 5 mW a macro | 0.59% VDD, 1.05% VSS | 0.60% VDD, 1.07% VSS |
| DRC, LVS | clean | pass (DRC on a sample of windows) | pass |
| kit update | 0 banned, <= 5% changed | | 0 banned, 93 cells (0.13%) changed |
| mutants, coverage | 85% and 70% caught, 90% covered | 28 / 30 and 20 / 20, 98.3% of lines | same RTL |

## Building and testing

`make signoff` rebuilds both layouts from the committed files, runs the sign-off command on each
(`signoff/ondatra_chest.toml` and `signoff/ondatra_chest_eco.toml`, each in the modes `func`, `fast` and
`shift` at SS, TT and FF) and every own check below, and fails unless every run prints SIGNOFF PASS.
`signoff run signoff/ondatra_chest_power_func.toml --only power` gives the frozen block's power at
1.1 GHz, for information. Give `SIGNOFF_FLAGS=--record` after a change that moves the
recorded figures, and `SIGNOFF_FLAGS=--release` for a release. Always build at the default of 8
threads, since the digest of the tape-out base holds that count. `build/` holds every result and is not
committed.

| target | what it does |
|---|---|
| `make final`, `make eco-final` | the frozen block's and the kit update ECO's DEF and merged GDS |
| `make views`, `make views-check` | the hand-off views (LEF, Liberty, netlist, SPEF, SDC by mode and corner, pin order) of the kit update ECO and their check against the layout in all three modes |
| `make base-digest`, `make base-digest-write` | the kit update ECO's layout against `eco/tapeout_base.digest`, and the digest written anew for a new tape-out |
| `make unit-census`, `make census`, `make hold-census` | cells by unit, banned cells and SLVT share, and hold buffers by class |
| `make check-floorplan`, `make spare-census` | floorplan and scan targets, and every spare of each layout against the floorplan's list |
| `make clock-report`, `make clock-report-eco` | insertion, port-register skew, the SRAM gates' arrivals and the slew at every clock pin, in all three modes at SS, TT and FF |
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
input. At commit c70842d it took 14.1 minutes in a clean clone with an empty environment, beside a
sign-off run.

## Tools

The project needs `signoff`, the installed sign-off command, which is the only judge of sign-off. A
design is signed off only when it prints SIGNOFF PASS. Synthesis, layout, simulation and the
equivalence check are done by installed tools named in the notes of [tools/](tools/README.rst), which
give their versions and which tool runs each step. The flow uses OpenROAD and OpenSTA for pictures and
checks, KLayout for the GDS, Verilator for the testbench, and `make`, `tclsh` and `python3`. Nothing is
downloaded.

## Open and unchecked

- One path group that took more than 800 ps before placement's repair is not cut: pilot bank 7's read
  data to the fit's operand registers, 18 ps over in run fast-1, on wires that repair buffers. Its
  narrowest cut, the four pin-facing pairs' words (512 bits), would add a cycle to every pass of the
  fit and take the fill of the fixed core past 53%. The fit's read selects were cut by one copy for each
  port, yet their paths before repair still vary with the placement (to -126.6 ps in release 1.4's
  placement, against +40.6 ps after repair).
- The power figures are estimates: the SRAM has a typical-only timing and power view and no layout in
  the kit, and every macro is taken at the 5 mW that the specification assumes. The activity comes from
  a run without cell delays, so glitch power is left out. Timing through the SRAMs is derated by 10%.
- A dead clock gate pair adds about 3.6 mW (grid banks) or 5.4 mW (pilot banks 0 and 1) at 1.1 GHz
  (release 1.3's estimate), about 4.1 and 6.1 mW at 1.25 GHz by the period alone, so at 72.1 mW the
  goal of 75 mW should now fail either. That scaling was not measured. `make macro-clock-check` finds
  such a gate on the RTL, with the project's model of the gate cell, over one workload seed, and not on
  a netlist.
- The IR drop is computed with every M9 strap fed, as the block's supply pins. The DRC deck samples its
  windows, and the abstract blocks M1 to M9 over the whole die.
- Three units stay above the requirement's estimates after three attempts each at release 1.1's
  freeze: the fit, the grid build and egress and control. The specification gives the reasons.
- The tracker inputs carry hold buffers (71 in release 1.4) where about two an input match their hold
  (run tracker-input-1). A clock branch of their own could not meet the mean arrival at both corners
  within the port-register bound.
- The sign-off command builds the testbench without assertion checking, so the RTL's assertions,
  the fit's clock gate checks and the beam counter's carry check among them, are checked by `make
  assertions` alone. Four of the fit's slot valids (`tag_valid[2]` to `tag_valid[5]`) are never the only
  valid slot, so dropping one of them from its gate's enable changes no edge and no check finds it. The
  equalizer's phasor queue has no check of its own (design review B4).
- Two mutants survive: bit 30 of a derotated sum in the fit's clamp, which no run reaches, and the fit's
  pilot read enable held on outside the derotation pass, which only adds reads whose data no pass
  takes. The testbench is locked, so neither got a better test.
- The tenth run reads `CORE_STATUS` at offsets 4 to 12 `clk_reg` cycles after the clear's acknowledge.
  A four-phase handshake cannot acknowledge a second access sooner, so offsets 0 to 3 are not tested.
- The timing views are written with `scan_en` free, so that they keep the scan outputs' arcs for scan
  shift, and the views check accepts by name the 32 scan output paths that only the view times in the
  functional modes. With `scan_en` at 1, OpenSTA passes no rising edge through the clock gates, so the
  check has no shift-mode timing for registers behind them, which the sign-off command times.
- The global routes' estimate puts the clock's insertion about a quarter above the extraction, so the
  routing stage repairs no hold (run route-3).
- The spares have no `[[allow]]` entry in the sign-off configurations. The structure check finds nothing
  in them, and an entry that matches no finding fails it (run signoff-11).
- The metal-only stage of release 1.2 is not in this commit. Release 1.2's commit ad47a14 builds it, and
  `eco/tapeout_base.digest` now holds release 1.4's base.
