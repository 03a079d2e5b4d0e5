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

![routed layout with the spare clusters framed](runs/signoff-20.png)

The head's kit update ECO, the layout of runs signoff-19 and signoff-20 (257 x 177 um), drawn from its GDS with the wires on
M3 to M9 and a white frame around each of the 32 spare clusters. The SRAM row lies along the south edge,
and `clk_core` enters in the middle of the north edge, beside the tracker outputs.

The design is described in the [specification](doc/plan.rst), its ports and registers in the
[interface description](doc/interface.rst), what a top level needs in the
[integration notes](doc/integration.rst), and the reviews of the plan in the
[design review](doc/design_review.rst). The [release notes](doc/release_notes.rst) give each release
with its commit, figures and build commands, and the runs are recorded in [runs/](runs/README.rst).

## Targets and the head's figures

Release 1.4 (commit c3ad8ee, runs signoff-17 and signoff-18) added a 1.25 GHz speed grade to release
1.3's block in one layout: a third timing mode, `fast`, with `clk_core` at 800 ps and the requirement's
shares of the period at the ports, in which synthesis and every setup repair of the layout are timed. The
head mends three handshake defects of that RTL against the interface description (`in_ready` during
the DMRS symbols and at a beam's start, and the cost of an egress stall), with the RTL frozen again at
commit b260c6e, and times scan shift at every register, the SRAM's setup and hold times with its 10%
derate, and the views' hold to 10 ps in every mode. Both layouts were built anew. In run signoff-20,
`make signoff` of a clean checkout of commit 9a77f82 with `--record`, the sign-off command printed SIGNOFF PASS for the frozen block (28 checks) and the kit update ECO (29) in the modes `func`, `fast` and `shift`, and every own check passed ("signoff: PASS, the two sign-off runs and every own check"). The table gives that run's
figures.

| target | limit | frozen block | kit update ECO |
|---|---|---|---|
| `clk_core` setup at SS, 1.25 GHz (`fast`) | 800 ps, slack >= 0 | +33.8 ps | +26.4 ps, with the update's wire capacitance |
| `clk_core` setup at SS, 1.1 GHz (`func`) | 909 ps, slack >= 0 | +73.7 ps | +72.3 ps |
| hold at FF and SS, every mode | slack >= 0 | +10.0 ps, +29.6 ps | +10.1 ps, +30.9 ps |
| scan shift | every register clocked, every endpoint constrained | met at SS and FF (`make check-modes-routed`); the enable's paths into `clk_reg` untimed | met |
| uncertainty, derates | 27 / 8 ps, 5% (10% on the SRAMs, their setup and hold times included) | in all three mode SDCs | same SDCs |
| port budgets, 1.1 GHz: ingress, egress, tracker, register port | 410 / 455 / 590 ps, 40% | met, tracker outputs from the clock pin | met |
| port budgets, 1.25 GHz | 360 / 400 / 520 ps, 40% | met | met; at SS the tracker outputs keep +40.1 ps (clock-to-output at most 212.9 of 253 ps), the tracker inputs +37.1 ps and `in_valid` +37.7 ps |
| crossings and raw resets | 800 ps in every mode | met | met |
| clock slew | 60 ps at every clock pin | 50.8 ps at most at SS, 33.2 ps at the SRAM pins | 52.6 ps at most at SS, 33.2 ps at the SRAM pins |
| port-register skew | 40 ps at 1.25 GHz | 19.1 ps | 19.3 ps |
| slot, fit latency, equalizer latency | 137,500 / 3,600 / 17 cycles | 99,423 / 2,923 / 17, the fit at N = 4, g = 2 with the DMRS on symbols 2, 5, 8 and 11, plus l0 cycles where the first data symbol is slot symbol l0 | same RTL |
| ingress and egress handshake | the interface description's rules | `make directed`: `in_ready` high through the DMRS symbols, a stall of s cycles costs exactly s | same RTL |
| power on the workload at 1.25 GHz (estimate) | 75 mW | 72.4 mW | 72.5 mW |
| power on the workload at 1.1 GHz (estimate, for information) | | 69.9 mW (release 1.4: 69.6 mW) | not run |
| clock insertion at SS | | 246.6 ps in the clock report (242.8 ps by the sign-off command) | 250.1 ps in the clock report (246.0 ps by the sign-off command) |
| size | about 51,000 instances | 63,602 cells after synthesis, 73,541 placed with the spares | 73,655 placed |
| outline | 1.45:1 at 52%, fixed at RTL freeze | 256.72 x 176.85 um, 52.7% filled at the floorplan | unchanged |
| SLVT share | 28% of cells | 8.7% of the routed design cells, 15.4% synthesized | 8.7% |
| static IR drop at 1.25 GHz | 3% a rail, 5 mW a macro | 0.60% VDD, 1.00% VSS | 0.61% VDD, 1.02% VSS |
| DRC, LVS | clean | pass (DRC on a sample of windows) | pass |
| kit update | 0 banned, <= 5% changed | | 0 banned, 149 cells (0.20%) changed |
| mutants, coverage | 85% and 70% caught, 90% covered | 28 / 30 and 19 / 20, 98.3% of lines | same RTL |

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
| `make directed` | directed tests of the ingress and egress handshake: `in_ready` through the DMRS symbols, a commit meeting a beam's first beat, and the cost of egress stalls |
| `make check-modes`, `make check-modes-routed` | every mode's constraints on the placed layout and on both routed layouts at SS and FF: no unconstrained endpoint and no unclocked register |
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
`assertions-bad` and `assertions-fit-bad`), the directed handshake tests (`make directed` and
`directed-bad`), the SRAM clock edge check (`make macro-clock-check` and its
bad case), the layout flow through placement (`make place`), the equivalence check of the placed
netlist against the RTL (`make equivalence`), `signoff run --early` on the placed layout (`make early`),
every mode's constraints on the placed layout (`make check-modes`), the floorplan and scan check (`make check-floorplan`) and the spare census, each also on a known bad
input. At commit 76bc897 it took 19.7 minutes in a clean clone with an empty environment.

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
  placement, against +40.6 ps after repair). In the head's placement the bank's read path was 39.0 ps
  over before repair and the worst path after repair has +43.2 ps.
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
- The tracker inputs carry hold buffers (60 in the head's frozen block, 71 in release 1.4) where about two an input match their hold
  (run tracker-input-1). A clock branch of their own could not meet the mean arrival at both corners
  within the port-register bound.
- The sign-off command builds the testbench without assertion checking, so the RTL's assertions,
  the fit's clock gate checks and the beam counter's carry check among them, are checked by `make
  assertions` alone. Four of the fit's slot valids (`tag_valid[2]` to `tag_valid[5]`) are never the only
  valid slot, so dropping one of them from its gate's enable changes no edge and no check finds it. The
  equalizer's phasor queue has no check of its own (design review B4).
- Three mutants survive the locked testbench: bit 30 of a derotated sum in the fit's clamp, which no run
  reaches, the fit's pilot read enable held on outside the derotation pass, which only adds reads whose
  data no pass takes, and, since the mended ingress, `u_control.pending_valid` set again in every cycle
  without an apply, which lets `in_ready` rise for only one cycle at a time at an idle beam boundary
  while the locked runs always offer a beat in that cycle. The testbench is locked, so the first two got
  no better test. The directed tests catch the third (`make directed-bad`), but the sign-off command's
  mutant check runs the locked testbench alone and still counts it as a survivor.
- The tenth run reads `CORE_STATUS` at offsets 4 to 12 `clk_reg` cycles after the clear's acknowledge.
  A four-phase handshake cannot acknowledge a second access sooner, so offsets 0 to 3 are not tested.
- The timing views are written with `scan_en` free, so that they keep the scan outputs' arcs for scan
  shift, and the views check accepts by name the 32 scan output paths that only the view times in the
  functional modes.
- Scan shift times every register and constrains every endpoint (`make check-modes-routed` on both
  layouts at SS and FF), with `scan_en` free against `clk_core`. Its paths into the register port are
  timed in no mode (the sign-off command lists 494 register inputs timed in no mode, chain 15's scan
  enables): the shift mode disables chain 15's SE checks, holds chain 15's scan output gate at 1 and the
  SE pins of the register port's ten clock gates at 0, since against `clk_reg` the enable would be a
  crossing whose 800 ps bound its 40% budget alone exceeds, and the functional modes hold it at 0.
- The global routes' estimate puts the clock's insertion about a quarter above the extraction, so the
  routing stage repairs no hold (run route-3).
- The spares have no `[[allow]]` entry in the sign-off configurations. The structure check finds nothing
  in them, and an entry that matches no finding fails it (run signoff-11).
- The metal-only stage of release 1.2 runs at release 1.2's commit ad47a14 (`make meco`), on that
  release's base. Its scripts, configuration, patches and bad cases stay in `eco/release-1.2/`, as they
  stand at that commit, outside the build and CI, and `eco/tapeout_base.digest` holds the head's base.
