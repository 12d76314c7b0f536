# CABASA-QRD top after ECO 2, for mutants of the ECO's logic only: the 850 MHz configuration with every
# module that ECO 2 leaves unchanged simulated as written, so that sign-off's mutant draws fall in the
# six modules that its patch touches (descriptor queue, input stage, output stage, register block,
# sequencer, top). Modules that sign-off finds no instance of (those inside the tile and the
# synchronizer) need no entry. It serves `signoff run ... --only mutants --seed K` runs; it signs off
# nothing.
include = ["signoff/qrd_top_eco2.toml"]

[[mutants.keep]]
module = "qrd_clock_gate"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_clock_reset"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_factor_collect"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_sample_scale"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_sram_channel"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_sram_factor"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_sram_snapshot"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_sram_weight"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_tile"
reason = "unchanged by ECO 2"

[[mutants.keep]]
module = "qrd_weight_align"
reason = "unchanged by ECO 2"
