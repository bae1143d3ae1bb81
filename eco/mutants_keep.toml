# Mutant draw on the logic that release 1.1 changes
# Appended to signoff/kourou_rsd_eco.toml by 'make eco-mutants', so that the
# draw falls in counter_bank and register_port alone, the two modules that
# eco/rtl.patch edits. Every other module that the top instantiates is
# simulated as written; the modules below them go with them.
[[mutants.keep]]
module = "reset_sync"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "sync_bit"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "config_receiver"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "input_writer"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "buffer_manager"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "output_reader"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "decode_control"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "key_equation_solver"
reason = "unchanged by the ECO; the draw covers the changed modules"

[[mutants.keep]]
module = "chien_forney"
reason = "unchanged by the ECO; the draw covers the changed modules"
