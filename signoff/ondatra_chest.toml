# ondatra_chest sign-off configuration

include = "signoff/ondatra_chest.common.toml"
design = "design.json"

[files]
synth = "build/synth/ondatra_chest.v"
def = "build/final/ondatra_chest.def"
gds = "build/final/ondatra_chest.gds"
