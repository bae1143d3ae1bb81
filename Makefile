# Kourou-RSD build

TOP := kourou_rsd
FLOW := build/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta
SIGNOFF ?= signoff
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

# RTL in tool order: the package first, then the rest by name
RTL_FILES ?= rtl/rsd_pkg.sv $(sort $(filter-out rtl/rsd_pkg.sv,$(wildcard rtl/*.sv)))

export SYNTH_DIR := $(FLOW)/synth
export FLOORPLAN_DIR := $(FLOW)/floorplan
export SCAN_DIR := $(FLOW)/scan
export PDN_DIR := $(FLOW)/pdn
export CHANNELS_DIR := $(FLOW)/channels
export PLACE_DIR := $(FLOW)/place
export STITCH_DIR := $(FLOW)/stitch
export CTS_DIR := $(FLOW)/cts
export ROUTE_DIR := $(FLOW)/route
export ECO_DIR := $(FLOW)/eco
export MEND_DIR := $(FLOW)/mend
export FINAL_DIR := $(FLOW)/final
export VIEWS_DIR := build/views
export RTL_FILES

# Core period, setup uncertainty and stream budgets
# The defaults are those of the 115 MHz releases. The 130 MHz grade's targets
# pass their own, and every stage, constraint read and own check takes them
# from the environment.
export CLK_PERIOD_NS ?= 8.695
export CLK_SETUP_NS ?= 0.261
export STREAM_INPUT_NS ?= 3.5
export STREAM_OUTPUT_NS ?= 3.9
GRADE_SETTINGS = period $(CLK_PERIOD_NS) setup $(CLK_SETUP_NS) input $(STREAM_INPUT_NS) output $(STREAM_OUTPUT_NS)$(if $(PIN_BUFFERS), pin_buffers $(PIN_BUFFERS))

# Buffers at far input pins (flow/stitch.tcl), for the 130 MHz grade only
export PIN_BUFFERS ?=

# Placement, clock tree and ECO settings of the low-power build
# flow/place.tcl takes the global placement's options. flow/cts.tcl takes the
# region of each gate copy and the leaf cluster diameter in um, the spread left
# untrimmed below the trim target in ns, the clock-pin slew that the leaves
# are sized for in ps at the typical corner, the lateness in ns beyond which a
# gate is hung on an earlier branch, the input setup slack in ns under which a
# capture register is trimmed to the target, and the setup margin of its
# repair. flow/route.tcl takes the global routing adjustments of Metal2,
# Metal3 and the layers above, and the setup margin of its repair.
# flow/eco.tcl takes the percentage of the paths with setup slack on which
# cells are downsized. Unset, each keeps the released flow, and only
# the stamp of the stage that reads it holds it.
POWER_VARIABLES := PLACE_OPTIONS CTS_GATE_REGION CTS_CLUSTER_DIAMETER CTS_SPREAD_AIM CTS_LEAF_SLEW CTS_GATE_HANG \
  CTS_INPUT_SLACK CTS_SETUP_MARGIN ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ECO_RECOVER_POWER
$(foreach variable,$(POWER_VARIABLES),$(eval export $(variable) ?=))
stage_settings = $(strip $(foreach variable,$(filter $(1),$(POWER_VARIABLES)),$(if $($(variable)), $(variable)=$($(variable)))))

# Non-unate arcs split by input edge in the timing models' delays
# (flow/views.tcl), for the 130 MHz grade and the low-power build. Only the views' stamp holds it,
# as no other stage reads it.
export MODEL_EDGE_ARCS ?=
VIEW_SETTINGS = $(if $(MODEL_EDGE_ARCS), model_edge_arcs $(MODEL_EDGE_ARCS))

# Pins copied from a released floorplan, for the 130 MHz grade
export PIN_START ?=

# Cell density limit in the channels between the frame buffers, in percent
# (flow/channels.tcl), for the low-power build only. Set, placement reads the
# channels stage's database; unset, the power grid's, as released, with the
# same stamp.
export PLACE_CHANNEL_DENSITY ?=
PLACE_FROM = $(if $(PLACE_CHANNEL_DENSITY),$(CHANNELS_DIR),$(PDN_DIR))

# Last mends against a second extraction (flow/mend.tcl), for the low-power
# build only. Set to 1, the final database is made from the mend stage's;
# unset, from the ECO stage's, as released, with the same stamp.
MEND ?=
FINISH_FROM = $(if $(filter 1,$(MEND)),$(MEND_DIR),$(ECO_DIR))

.PHONY: all synth floorplan scan pdn place stitch cts route eco mend finish views layout check-chains ci ci-flow check-floorplan check-floorplan-test early clean-flow \
  model-test function FORCE

all: place

# Content stamps
# A stage's stamp holds the sha256 of its inputs and grade settings (with the
# stage's own settings, if any, as a second argument), and is
# rewritten only when that sum changes, so a stage is redone when the content
# of an input changes and never for a date alone.
# The sum goes through a file named by the shell's PID, so that two makes that
# check one stamp at once cannot take each other's file.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { echo "$(1)"; echo "$(GRADE_SETTINGS)$(2)"; sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $@ $$new; then rm $$new; else mv $$new $@; echo "stamp: $(dir $@) inputs changed"; fi
endef

# Run one stage with its log and run time
define run_stage
	@echo "flow: $(1)"
	@start=$$SECONDS; $(2) 2>&1 | tee $(dir $@)$(1).log; \
	  echo "$(1) $$((SECONDS - start)) s" | tee $(dir $@)runtime.txt
	@[ -e $(basename $@).first$(suffix $@) ] || cp $@ $(basename $@).first$(suffix $@)
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@for file in $(RTL_FILES); do [ -f $$file ] || { echo "flow: missing RTL file $$file"; exit 1; }; done
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

synth: $(SYNTH_DIR)/$(TOP).v

# Floorplan with macros and pins
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v flow/kit.tcl flow/floorplan.tcl $(PIN_START))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,floorplan,$(OPENROAD) -exit -no_init flow/floorplan.tcl)

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# Scan flop replacement, ahead of the power grid
$(SCAN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/$(TOP).odb flow/kit.tcl flow/scan.tcl)

$(SCAN_DIR)/$(TOP).odb: $(SCAN_DIR)/inputs.sha256
	$(call run_stage,scan,$(OPENROAD) -exit -no_init flow/scan.tcl)

scan: $(SCAN_DIR)/$(TOP).odb

# Power grid
$(PDN_DIR)/inputs.sha256: $(SCAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(SCAN_DIR)/$(TOP).odb flow/kit.tcl flow/pdn.tcl)

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/inputs.sha256
	$(call run_stage,pdn,$(OPENROAD) -exit -no_init flow/pdn.tcl)

pdn: $(PDN_DIR)/$(TOP).odb

# Channel density limits, for the low-power build
$(CHANNELS_DIR)/inputs.sha256: $(PDN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(PDN_DIR)/$(TOP).odb flow/kit.tcl flow/channels.tcl, channel_density $(PLACE_CHANNEL_DENSITY))

$(CHANNELS_DIR)/$(TOP).odb: $(CHANNELS_DIR)/inputs.sha256
	$(call run_stage,channels,$(OPENROAD) -exit -no_init flow/channels.tcl)

# Global and detailed placement
$(PLACE_DIR)/inputs.sha256: $(PLACE_FROM)/$(TOP).odb FORCE
	$(call stamp,$(PLACE_FROM)/$(TOP).odb flow/kit.tcl flow/place.tcl constraints/func.sdc,$(call stage_settings,PLACE_%))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,env PDN_DIR=$(PLACE_FROM) $(OPENROAD) -exit -no_init flow/place.tcl)

place: $(PLACE_DIR)/$(TOP).odb

# Scan chains stitched by placement
$(STITCH_DIR)/inputs.sha256: $(PLACE_DIR)/$(TOP).odb FORCE
	$(call stamp,$(PLACE_DIR)/$(TOP).odb flow/kit.tcl flow/stitch.tcl constraints/func.sdc)

$(STITCH_DIR)/$(TOP).odb: $(STITCH_DIR)/inputs.sha256
	$(call run_stage,stitch,$(OPENROAD) -exit -no_init flow/stitch.tcl)

stitch: $(STITCH_DIR)/$(TOP).odb

# Clock tree and timing repair
$(CTS_DIR)/inputs.sha256: $(STITCH_DIR)/$(TOP).odb FORCE
	$(call stamp,$(STITCH_DIR)/$(TOP).odb flow/kit.tcl flow/cts.tcl constraints/func.sdc,$(call stage_settings,CTS_%))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha256
	$(call run_stage,cts,$(OPENROAD) -exit -no_init flow/cts.tcl)

cts: $(CTS_DIR)/$(TOP).odb

# Global and detailed routing
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/$(TOP).odb FORCE
	$(call stamp,$(CTS_DIR)/$(TOP).odb flow/kit.tcl flow/route.tcl constraints/func.sdc,$(call stage_settings,ROUTE_%))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,route,$(OPENROAD) -exit -no_init flow/route.tcl)

route: $(ROUTE_DIR)/$(TOP).odb

# Electrical repair against the extracted wires
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ROUTE_DIR)/$(TOP).odb flow/kit.tcl flow/eco.tcl flow/isolate.tcl flow/extract.tcl constraints/func.sdc,$(call stage_settings,ECO_%))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha256
	$(call run_stage,eco,$(OPENROAD) -exit -no_init flow/eco.tcl)

eco: $(ECO_DIR)/$(TOP).odb

# Last mends against a second extraction
$(MEND_DIR)/inputs.sha256: $(ECO_DIR)/$(TOP).odb FORCE
	$(call stamp,$(ECO_DIR)/$(TOP).odb flow/kit.tcl flow/mend.tcl flow/isolate.tcl flow/extract.tcl constraints/func.sdc)

$(MEND_DIR)/$(TOP).odb: $(MEND_DIR)/inputs.sha256
	$(call run_stage,mend,$(OPENROAD) -exit -no_init flow/mend.tcl)

mend: $(MEND_DIR)/$(TOP).odb

# Final database and GDS
$(FINAL_DIR)/inputs.sha256: $(FINISH_FROM)/$(TOP).odb FORCE
	$(call stamp,$(FINISH_FROM)/$(TOP).odb flow/kit.tcl flow/finish.tcl flow/stream.py)

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,finish,env ECO_DIR=$(FINISH_FROM) $(OPENROAD) -exit -no_init flow/finish.tcl)

finish: $(FINAL_DIR)/$(TOP).odb

layout: finish

# Hand-off views
$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/$(TOP).odb FORCE
	$(call stamp,$(FINAL_DIR)/$(TOP).odb flow/kit.tcl flow/views.tcl scripts/lef_antenna.py scripts/layout_design.py constraints/func.sdc constraints/shift.sdc,$(VIEW_SETTINGS))

# Each view is written in a session of its own, so that no corner or mode
# leaks into another's view. A corner's model session reads the parasitics,
# port slews and delays that its corner session writes, and the constraints
# read both SPEFs, so they come last.
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs.sha256
	$(call run_stage,views_abstract,env VIEW=abstract $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_antenna,$(OPENROAD) -python -exit scripts/lef_antenna.py $(FINAL_DIR)/$(TOP).odb $(VIEWS_DIR)/$(TOP).lef --unread 'reg_wdata[31:16]' --report $(VIEWS_DIR)/antenna.csv)
	$(call run_stage,views_slow,env VIEW=slow $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_fast,env VIEW=fast $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_slow_model,env VIEW=slow_model $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_fast_model,env VIEW=fast_model $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_func,env VIEW=func $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_shift,env VIEW=shift $(OPENROAD) -exit -no_init flow/views.tcl)

views: $(VIEWS_DIR)/$(TOP).lef

# Chain check of the stitched design
check-chains: $(STITCH_DIR)/$(TOP).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(STITCH_DIR)/$(TOP).odb

# Checks of the placed design
check-floorplan: $(PLACE_DIR)/$(TOP).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(PLACE_DIR)/$(TOP).odb --start $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_CHECK_FLAGS)

# Show that the check rejects a cell in the keep-out and a moved strap
check-floorplan-test: $(FLOORPLAN_DIR)/$(TOP).odb
	@mkdir -p $(FLOW)
	@echo "check-floorplan-test: a cell in the keep-out must fail the check"
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py tests/cases/floorplan_bad/kourou_rsd.def > $(FLOW)/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-test: FAIL the broken floorplan passed"; exit 1; fi
	@grep -F -f tests/cases/floorplan_bad/expected.txt $(FLOW)/floorplan_bad.log || \
	  { echo "check-floorplan-test: FAIL the check did not name the cell in the keep-out"; exit 1; }
	@echo "check-floorplan-test: a moved strap, another outline and missing macros must fail the check"
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py tests/cases/straps_bad/kourou_rsd.def \
	  --outline $(FLOORPLAN_DIR)/$(TOP).odb > $(FLOW)/straps_bad.log 2>&1; then \
	  echo "check-floorplan-test: FAIL the moved strap passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(FLOW)/straps_bad.log || \
	  { echo "check-floorplan-test: FAIL the check did not report: $$line"; exit 1; }; done < tests/cases/straps_bad/expected.txt
	@echo "check-floorplan-test: PASS"

early: $(PLACE_DIR)/$(TOP).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACE_DIR)/$(TOP).odb --out $(FLOW)/early

ci-flow: place check-floorplan check-floorplan-test

# Model tests
model-test:
	python3 model/run_tests.py

# Sign-off of the function: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Function of release 1.1 on the patched copy
.PHONY: eco-function
eco-function: eco-sources
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only lock,design,bench --out build/signoff/eco_function

# Reset and CONFIG handshake bench, and its failing case
# The bench is an [[extra_bench]] of every configuration. The bad case keeps
# the CONFIG request through a register-port reset, which the main bench's
# reset runs do not catch.
.PHONY: reset-bench reset-bench-test unit-counters unit-counters-test
reset-bench:
	BENCH_TOP=reset_handshake_tb BENCH_OUT=build/reset_bench scripts/run_bench.sh

reset-bench-test:
	@mkdir -p build/reset_bench_bad
	@echo "reset-bench-test: the CONFIG request held through a register reset must fail the bench"
	@if BENCH_TOP=reset_handshake_tb BENCH_OUT=build/reset_bench_bad scripts/run_bench.sh \
	  --patch tests/cases/config_request_held/register_port.patch > build/reset_bench_bad.log 2>&1; then \
	  echo "reset-bench-test: FAIL the held request passed"; exit 1; fi
	@grep -q "0 passed, 3 failed" build/reset_bench_bad.log || \
	  { echo "reset-bench-test: FAIL not every run failed"; exit 1; }
	@echo "reset-bench-test: PASS"

# Register-port reset at the edge of a CONFIG send, and its failing case
# The directed bench reaches inside dut to give the held configuration word a
# mixture that fails the field check and to hold register_active high a cycle
# after the cleared request arrives, so it runs on RTL alone and outside the
# sign-off configurations. It runs on the 1.1 sources, which the 130 MHz grade
# shares, and on the low-power build's. The failing case is the 1.1 RTL with
# the crossing's mend taken back.
.PHONY: config-reset-bench config-reset-bench-eco config-reset-bench-lp config-reset-bench-test
CONFIG_RESET_BAD := tests/cases/config_reset_unmended
# Each build's checks run it in a folder of their own, as make signoff runs them side by side.
CONFIG_RESET_OUT ?= build/config_reset
config-reset-bench: config-reset-bench-eco config-reset-bench-lp

config-reset-bench-eco: eco-sources
	BENCH_TOP=config_reset_tb BENCH_OUT=$(CONFIG_RESET_OUT)/eco RTL_FILES="$(ECO_RTL_FILES)" scripts/run_bench.sh

config-reset-bench-lp: lp-sources
	BENCH_TOP=config_reset_tb BENCH_OUT=$(CONFIG_RESET_OUT)/lp RTL_FILES="$(LP_RTL_FILES)" scripts/run_bench.sh

config-reset-bench-test: eco-sources
	@rm -rf build/config_reset/unmended/logs
	@mkdir -p build/config_reset/unmended
	@echo "config-reset-bench-test: the 1.1 RTL without the crossing's mend must fail the bench"
	@if BENCH_TOP=config_reset_tb BENCH_OUT=build/config_reset/unmended RTL_FILES="$(ECO_RTL_FILES)" scripts/run_bench.sh \
	  --revert eco/crossing.patch > build/config_reset/unmended/run.log 2>&1; then \
	  echo "config-reset-bench-test: FAIL the unmended RTL passed"; exit 1; fi
	@grep -q "0 passed, 2 failed" build/config_reset/unmended/run.log || \
	  { echo "config-reset-bench-test: FAIL not every run failed"; exit 1; }
	@while read -r line; do grep -qF "$$line" build/config_reset/unmended/logs/*.log || \
	  { echo "config-reset-bench-test: FAIL the bench did not report: $$line"; exit 1; }; done < $(CONFIG_RESET_BAD)/expected.txt
	@echo "config-reset-bench-test: PASS"

# Core reset as the register port returns a counter read, and its failing case
# The same directed bench takes a counter read across a core reset asserted
# just before a clk edge, with the acknowledge cleared before the synchronized
# request and register_active by force. The failing case is each build's RTL
# with the counter read's mend taken back; the low-power RTL differs from 1.1
# in the holding register's clock gate.
.PHONY: counter-read-bench-test counter-read-bench-test-eco counter-read-bench-test-lp
COUNTER_READ_BAD := tests/cases/counter_read_unmended
COUNTER_READ_OUT ?= build/counter_read
counter-read-bench-test: counter-read-bench-test-eco counter-read-bench-test-lp

counter-read-bench-test-eco: eco-sources
	@$(call counter_read_test,eco,$(ECO_RTL_FILES))

counter-read-bench-test-lp: lp-sources
	@$(call counter_read_test,lp,$(LP_RTL_FILES))

# $(1): the build, $(2): its RTL files
define counter_read_test
rm -rf $(COUNTER_READ_OUT)/$(1)/logs; mkdir -p $(COUNTER_READ_OUT)/$(1); \
echo "counter-read-bench-test: the $(1) RTL without the counter read's mend must fail the bench"; \
if BENCH_TOP=config_reset_tb BENCH_OUT=$(COUNTER_READ_OUT)/$(1) RTL_FILES="$(2)" scripts/run_bench.sh \
  --revert eco/counter_read.patch > $(COUNTER_READ_OUT)/$(1)/run.log 2>&1; then \
  echo "counter-read-bench-test: FAIL the unmended $(1) RTL passed"; exit 1; fi; \
grep -q "0 passed, 2 failed" $(COUNTER_READ_OUT)/$(1)/run.log || \
  { echo "counter-read-bench-test: FAIL not every run of the $(1) RTL failed"; exit 1; }; \
while read -r line; do grep -qF "$$line" $(COUNTER_READ_OUT)/$(1)/logs/*.log || \
  { echo "counter-read-bench-test: FAIL the bench did not report on the $(1) RTL: $$line"; exit 1; }; \
done < $(COUNTER_READ_BAD)/expected.txt; \
echo "counter-read-bench-test: PASS on the $(1) RTL"
endef

# STATUS bit 1 timing of the reset and CONFIG handshake bench, and its failing case
# The 1.1 sources and the low-power build's run the bench with +status_edge=6,
# as their sign-off configurations do. The failing case loads a request edge
# in the cycle it arrives, without the core's confirmation, which clears STATUS
# bit 1 one clk cycle earlier at some phases of the two clocks.
.PHONY: status-edge-bench status-edge-bench-test
STATUS_EDGE_BAD := tests/cases/config_load_unconfirmed
status-edge-bench: eco-sources lp-sources
	BENCH_TOP=reset_handshake_tb BENCH_OUT=build/status_edge/eco BENCH_PLUSARGS=+status_edge=6 RTL_FILES="$(ECO_RTL_FILES)" scripts/run_bench.sh
	BENCH_TOP=reset_handshake_tb BENCH_OUT=build/status_edge/lp BENCH_PLUSARGS=+status_edge=6 RTL_FILES="$(LP_RTL_FILES)" scripts/run_bench.sh

status-edge-bench-test: eco-sources
	@rm -rf build/status_edge/unconfirmed/logs
	@mkdir -p build/status_edge/unconfirmed
	@echo "status-edge-bench-test: a request edge loaded without confirmation must fail the bench"
	@if BENCH_TOP=reset_handshake_tb BENCH_OUT=build/status_edge/unconfirmed BENCH_PLUSARGS=+status_edge=6 RTL_FILES="$(ECO_RTL_FILES)" \
	  scripts/run_bench.sh --patch $(STATUS_EDGE_BAD)/config_receiver.patch > build/status_edge/unconfirmed/run.log 2>&1; then \
	  echo "status-edge-bench-test: FAIL the unconfirmed load passed"; exit 1; fi
	@grep -q "0 passed, 3 failed" build/status_edge/unconfirmed/run.log || \
	  { echo "status-edge-bench-test: FAIL not every run failed"; exit 1; }
	@while read -r line; do grep -qF "$$line" build/status_edge/unconfirmed/logs/*.log || \
	  { echo "status-edge-bench-test: FAIL the bench did not report: $$line"; exit 1; }; done < $(STATUS_EDGE_BAD)/expected.txt
	@echo "status-edge-bench-test: PASS"

# Stream port bench across block lengths, depths and buffer rotation, and its failing case
# The bench runs on the 1.1 RTL copy unless STREAM_BENCH_RTL names another
# patched copy. The bad case drops the input writer's byte mask at position
# 254 of every codeword, which leaves the previous block's byte there.
.PHONY: stream-bench stream-bench-test
STREAM_BENCH_RTL ?= $(ECO_RTL_FILES)
STREAM_BENCH_BAD := tests/cases/stream_words_bad
STREAM_BENCH_OUT ?= build/stream_bench

stream-bench: eco-sources
	BENCH_TOP=stream_words_tb BENCH_OUT=$(STREAM_BENCH_OUT) RTL_FILES="$(STREAM_BENCH_RTL)" scripts/run_bench.sh

stream-bench-test: eco-sources
	@rm -rf build/stream_bench_bad/logs
	@mkdir -p build/stream_bench_bad
	@echo "stream-bench-test: the byte mask dropped at position 254 must fail the bench"
	@if BENCH_TOP=stream_words_tb BENCH_OUT=build/stream_bench_bad RTL_FILES="$(STREAM_BENCH_RTL)" scripts/run_bench.sh \
	  --patch $(STREAM_BENCH_BAD)/input_writer.patch > build/stream_bench_bad/run.log 2>&1; then \
	  echo "stream-bench-test: FAIL the dropped byte mask passed"; exit 1; fi
	@grep -q "0 passed, 2 failed" build/stream_bench_bad/run.log || \
	  { echo "stream-bench-test: FAIL not every run failed"; exit 1; }
	@while read -r line; do grep -qF "$$line" build/stream_bench_bad/run.log build/stream_bench_bad/logs/*.log || \
	  { echo "stream-bench-test: FAIL the bench did not report: $$line"; exit 1; }; done < $(STREAM_BENCH_BAD)/expected.txt
	@echo "stream-bench-test: PASS"

# Unit bench of the counter bank past 2^16 failed blocks, on the 1.1 module
# The sign-off's mutant draw runs no unit bench, so this one and its failing
# case (bit 16 of the FAILED_BLOCKS increment stuck at 0) run here.
unit-counters: eco-sources
	OUT=build/unit/counters tests/unit/counters/run.sh

unit-counters-test: eco-sources
	@mkdir -p build/unit
	@echo "unit-counters-test: bit 16 of the FAILED_BLOCKS increment stuck at 0 must fail the bench"
	@if OUT=build/unit/counters_bad tests/unit/counters/run.sh --patch tests/cases/counter_bank_bit16/counter_bank.patch \
	  > build/unit/counters_bad.log 2>&1; then echo "unit-counters-test: FAIL the mutant passed"; exit 1; fi
	@grep -q "0 passed, 3 failed" build/unit/counters_bad.log || \
	  { echo "unit-counters-test: FAIL not every seed failed"; exit 1; }
	@echo "unit-counters-test: PASS"

ci: model-test four-state reset-bench reset-bench-test config-reset-bench config-reset-bench-test counter-read-bench-test status-edge-bench status-edge-bench-test unit-counters unit-counters-test function eco-function eco-except-test \
  ci-flow early grade-function grade-ci-flow stream-bench stream-bench-test power-breakdown-test \
  lp-function lp-gate-proofs lp-gate-proofs-test stream-flush-bench stream-flush-bench-test lp-ci-flow

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/scan $(FLOW)/pdn $(CHANNELS_DIR) $(FLOW)/place $(FLOW)/early \
	  $(STITCH_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(MEND_DIR) $(FINAL_DIR) $(VIEWS_DIR)

FORCE:

# Four-state check of the outputs after reset
.PHONY: four-state four-state-netlist four-state-netlist-test
four-state:
	scripts/four_state.sh


# Own checks of a routed block
# They read the database in OWN_FINAL, the views in OWN_VIEWS and the
# sign-off reports in OWN_SIGNOFF, and write under OWN_OUT. The defaults are
# the 1.0 build; eco-checks sets them to the release 1.1 ECO.
OWN_FINAL ?= $(FINAL_DIR)
OWN_VIEWS ?= $(VIEWS_DIR)
OWN_SIGNOFF ?= build/signoff/full
OWN_OUT ?= build
# clk register spread at the slow corner, and the floorplan check's options
CLOCK_SPREAD_MAX ?= 0.35
CLOCK_TREE_FLAGS ?=
FLOORPLAN_CHECK_FLAGS ?=

# Four-state check of the final netlist, with the kit's cell and SRAM models
FOUR_STATE_NETLIST_DESIGN ?= design.json
four-state-netlist: $(OWN_FINAL)/$(TOP).odb
	FOUR_STATE_NETLIST=$(OWN_FINAL)/$(TOP).v FOUR_STATE_DESIGN=$(FOUR_STATE_NETLIST_DESIGN) \
	  FOUR_STATE_OUT=$(OWN_OUT)/four_state_netlist scripts/four_state.sh

# Show that it rejects the netlist with the reset of m_axis_tvalid held off
four-state-netlist-test: $(OWN_FINAL)/$(TOP).odb
	@mkdir -p $(OWN_OUT)/four_state_netlist
	@echo "four-state-netlist-test: m_axis_tvalid without reset must fail the check"
	@if FOUR_STATE_NETLIST=$(OWN_FINAL)/$(TOP).v FOUR_STATE_DESIGN=$(FOUR_STATE_NETLIST_DESIGN) \
	  FOUR_STATE_OUT=$(OWN_OUT)/four_state_netlist scripts/four_state.sh --bad > $(OWN_OUT)/four_state_netlist/bad.log 2>&1; then \
	  echo "four-state-netlist-test: FAIL the broken netlist passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(OWN_OUT)/four_state_netlist/bad.log || \
	  { echo "four-state-netlist-test: FAIL the check did not report: $$line"; exit 1; }; done < tests/cases/four_state_netlist_bad/expected.txt
	@echo "four-state-netlist-test: PASS"

# Four-state check of the final netlist with the gates' reconvergent unknowns resolved
# The script runs the same bench in Icarus with a dump of the ports and then simulates the
# netlist again from those inputs, taking an unknown next state as known where its fan-in
# cone gives one value for every value of its unknown inputs.
.PHONY: four-state-resolve four-state-resolve-test
FOUR_STATE_RESOLVE = python3 scripts/four_state_resolve.py --netlist $(OWN_FINAL)/$(TOP).v --design $(FOUR_STATE_NETLIST_DESIGN)
four-state-resolve: $(OWN_FINAL)/$(TOP).odb
	$(FOUR_STATE_RESOLVE) --out $(OWN_OUT)/four_state_resolve

# Show that it rejects the netlist with the reset of m_axis_tvalid held off
four-state-resolve-test: $(OWN_FINAL)/$(TOP).odb
	@mkdir -p $(OWN_OUT)/four_state_resolve_bad
	@echo "four-state-resolve-test: m_axis_tvalid without reset must fail the check"
	@if $(FOUR_STATE_RESOLVE) --bad --out $(OWN_OUT)/four_state_resolve_bad > $(OWN_OUT)/four_state_resolve_bad.log 2>&1; then \
	  echo "four-state-resolve-test: FAIL the broken netlist passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(OWN_OUT)/four_state_resolve_bad.log || \
	  { echo "four-state-resolve-test: FAIL the check did not report: $$line"; exit 1; }; done < tests/cases/four_state_resolve/expected.txt
	@echo "four-state-resolve-test: PASS"

# Clock arrivals at the register and SRAM clock pins
.PHONY: clock-tree clock-tree-test utilization utilization-test final-floorplan
clock-tree: $(OWN_FINAL)/$(TOP).odb
	python3 scripts/clock_tree.py $(OWN_FINAL)/$(TOP).odb --out $(OWN_OUT)/clock_tree --openroad $(OPENROAD) --max-skew $(CLOCK_SPREAD_MAX) $(CLOCK_TREE_FLAGS)

# Show that the measurement rejects an SRAM clock pin left open
clock-tree-test: $(CTS_DIR)/$(TOP).odb
	@mkdir -p $(OWN_OUT)
	@echo "clock-tree-test: an open SRAM clock pin must fail the measurement"
	@if python3 scripts/clock_tree.py $(CTS_DIR)/$(TOP).odb --out $(OWN_OUT)/clock_tree_bad --openroad $(OPENROAD) \
	  --edit tests/cases/clock_tree_bad/sram_clock_open.tcl > $(OWN_OUT)/clock_tree_bad.log 2>&1; then \
	  echo "clock-tree-test: FAIL the open clock pin passed"; exit 1; fi
	@grep -F -f tests/cases/clock_tree_bad/expected.txt $(OWN_OUT)/clock_tree_bad.log || \
	  { echo "clock-tree-test: FAIL the measurement did not name the open pin"; exit 1; }
	@echo "clock-tree-test: PASS"

# Utilization over the core less the keep-out
utilization: $(OWN_FINAL)/$(TOP).odb
	$(OPENROAD) -python -exit scripts/utilization.py $(OWN_FINAL)/$(TOP).odb --max 0.70 --csv $(OWN_OUT)/utilization.csv

# Floorplan, keep-out and chain checks of the routed block
final-floorplan: $(OWN_FINAL)/$(TOP).odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(OWN_FINAL)/$(TOP).odb --start $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_CHECK_FLAGS)

# Show that the utilization check rejects an overfull layout
utilization-test:
	@mkdir -p build
	@echo "utilization-test: a layout at 80.7% must fail the 70% bound"
	@if $(OPENROAD) -python -exit scripts/utilization.py tests/cases/utilization_bad/kourou_rsd.def > build/utilization_bad.log 2>&1; then \
	  echo "utilization-test: FAIL the overfull layout passed"; exit 1; fi
	@grep -F -f tests/cases/utilization_bad/expected.txt build/utilization_bad.log || \
	  { echo "utilization-test: FAIL the check did not report the overfull layout"; exit 1; }
	@echo "utilization-test: PASS"

# Current density of the supply grid against the LEF's DC limits
# It reads the current tables of the sign-off's ir check.
.PHONY: current-density current-density-test
current-density: $(OWN_FINAL)/$(TOP).odb
	$(OPENROAD) -threads 1 -python -exit scripts/current_density.py $(OWN_SIGNOFF)/ir $(OWN_FINAL)/$(TOP).odb --out $(OWN_OUT)/current_density

# Show that the check rejects an impossible current and a stray segment
current-density-test:
	@mkdir -p build
	@echo "current-density-test: an impossible current and a stray segment must fail the check"
	@if $(OPENROAD) -threads 1 -python -exit scripts/current_density.py tests/cases/current_density_bad/ir \
	  tests/cases/current_density_bad/kourou_rsd.def --out build/current_density_bad > build/current_density_bad.log 2>&1; then \
	  echo "current-density-test: FAIL the bad grid passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" build/current_density_bad.log || \
	  { echo "current-density-test: FAIL the check did not report: $$line"; exit 1; }; done < tests/cases/current_density_bad/expected.txt
	@echo "current-density-test: PASS"

# Scan shift simulation of the final netlist
.PHONY: scan-shift scan-shift-test
scan-shift: $(OWN_FINAL)/$(TOP).odb
	scripts/scan_shift.sh $(OWN_FINAL)/$(TOP).v --out $(OWN_OUT)/scan_shift

# Show that the simulation rejects a chain with one scan input rewired
scan-shift-test: $(OWN_FINAL)/$(TOP).odb
	@mkdir -p $(OWN_OUT)/scan_shift
	@echo "scan-shift-test: a rewired scan input must fail the check"
	@if scripts/scan_shift.sh $(OWN_FINAL)/$(TOP).v --bad --out $(OWN_OUT)/scan_shift > $(OWN_OUT)/scan_shift/bad.log 2>&1; then \
	  echo "scan-shift-test: FAIL the broken netlist passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(OWN_OUT)/scan_shift/bad.log || \
	  { echo "scan-shift-test: FAIL the check did not report: $$line"; exit 1; }; done < tests/cases/scan_shift_bad/expected.txt
	@echo "scan-shift-test: PASS"

# Whole sign-off of the routed block, with the project's own checks
.PHONY: signoff released-signoff
# It signs off the 1.0 build, then builds the release 1.1 ECO on it and signs
# that off (released-signoff). The 130 MHz grade and the low-power build are
# built and signed off beside them (grade-signoff, lp-signoff), each by a
# serial make, with their logs in build/grade130/signoff.log and
# build/lp/signoff.log. The whole sign-off runs take turns on a lock,
# because each renews its own rows of runs/signoff.csv under --record.
SIGNOFF_LOCK = flock build/.signoff.lock
signoff: eco-sources lp-sources floorplan
	@mkdir -p $(GRADE) $(LP)
	@$(MAKE) -j1 grade-signoff > $(GRADE)/signoff.log 2>&1 & grade=$$!; \
	  $(MAKE) -j1 lp-signoff > $(LP)/signoff.log 2>&1 & low_power=$$!; \
	  released=0; $(MAKE) -j1 released-signoff || released=$$?; \
	  graded=0; wait $$grade || graded=$$?; \
	  lowered=0; wait $$low_power || lowered=$$?; \
	  tail -n 30 $(GRADE)/signoff.log; \
	  tail -n 30 $(LP)/signoff.log; \
	  echo "signoff: 1.0 and 1.1 exit $$released, 130 MHz grade exit $$graded (log $(GRADE)/signoff.log), low-power build exit $$lowered (log $(LP)/signoff.log)"; \
	  [ $$released -eq 0 ] && [ $$graded -eq 0 ] && [ $$lowered -eq 0 ]

released-signoff: views four-state four-state-netlist four-state-netlist-test check-chains scan-shift scan-shift-test clock-tree clock-tree-test utilization utilization-test \
  fanout-registers fanout-registers-test check-model check-model-test lef-antenna-test final-floorplan
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(TOP).toml --out build/signoff/full $(SIGNOFF_FLAGS)
	$(MAKE) current-density current-density-test sram-window sram-window-test
	$(MAKE) eco-signoff

# SRAM clock lead window from Liberty and the final layout
.PHONY: sram-window sram-window-test
SRAM_WINDOW_SPEF = $(OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(OWN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
sram-window: $(OWN_FINAL)/$(TOP).odb
	python3 scripts/sram_window.py $(OWN_FINAL)/$(TOP).odb --spef $(SRAM_WINDOW_SPEF) --out $(OWN_OUT)/sram_window --openroad $(OPENROAD)

# Show that the derivation rejects a view without the DIN hold check
sram-window-test: $(OWN_FINAL)/$(TOP).odb
	@mkdir -p $(OWN_OUT)
	@echo "sram-window-test: a view without DIN hold must fail the derivation"
	@python3 tests/cases/sram_window_bad/drop_hold.py $(OWN_OUT)/sram_window_bad_lib
	@if python3 scripts/sram_window.py $(OWN_FINAL)/$(TOP).odb --spef $(SRAM_WINDOW_SPEF) --out $(OWN_OUT)/sram_window_bad --openroad $(OPENROAD) \
	  --liberty $(OWN_OUT)/sram_window_bad_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib > $(OWN_OUT)/sram_window_bad.log 2>&1; then \
	  echo "sram-window-test: FAIL the view without hold passed"; exit 1; fi
	@grep -F -f tests/cases/sram_window_bad/expected.txt $(OWN_OUT)/sram_window_bad.log || \
	  { echo "sram-window-test: FAIL the derivation did not name the missing table"; exit 1; }
	@echo "sram-window-test: PASS"

# Register fanout before and after placement
.PHONY: fanout-registers fanout-registers-test
fanout-registers: $(PLACE_DIR)/$(TOP).odb
	python3 scripts/fanout_registers.py $(SYNTH_DIR)/$(TOP).v $(PLACE_DIR)/$(TOP).odb --out $(OWN_OUT)/fanout_registers --openroad $(OPENROAD)

# Show that the table rejects a register whose loads are not placed
fanout-registers-test: $(PLACE_DIR)/$(TOP).odb
	@mkdir -p build
	@echo "fanout-registers-test: loads missing from the placed design must fail the table"
	@if python3 scripts/fanout_registers.py tests/cases/fanout_registers_bad/kourou_rsd.v $(PLACE_DIR)/$(TOP).odb \
	  --out build/fanout_registers_bad --openroad $(OPENROAD) > build/fanout_registers_bad.log 2>&1; then \
	  echo "fanout-registers-test: FAIL the bad netlist passed"; exit 1; fi
	@grep -F -f tests/cases/fanout_registers_bad/expected.txt build/fanout_registers_bad.log || \
	  { echo "fanout-registers-test: FAIL the table did not name the missing load"; exit 1; }
	@echo "fanout-registers-test: PASS"

# Mutant equivalence proofs (SymbiYosys), outside CI
.PHONY: proofs
proofs:
	tests/formal/run_proofs.sh

# Liberty models against flat timing of the routed block, 20 ps per port group and port
.PHONY: check-model check-model-test lef-antenna-test
MODEL_CHECK = python3 scripts/check_model.py --views $(OWN_VIEWS) --design $(OWN_FINAL)/$(TOP).odb \
  --unread 'reg_wdata[31:16]' --openroad $(OPENROAD) --sta $(STA)
check-model: $(OWN_VIEWS)/$(TOP).lef
	$(MODEL_CHECK) --out $(OWN_OUT)/check_model

# Show that the check rejects a model with one raised setup arc
check-model-test: $(OWN_VIEWS)/$(TOP).lef
	@mkdir -p $(OWN_OUT)
	@echo "check-model-test: a raised setup arc of s_axis_tvalid must fail the check"
	@$(MODEL_CHECK) --out $(OWN_OUT)/check_model_clean > $(OWN_OUT)/check_model_clean.log 2>&1 || true
	@grep -q "^group " $(OWN_OUT)/check_model_clean.log || { echo "check-model-test: FAIL the clean check did not run"; exit 1; }
	@if $(MODEL_CHECK) --out $(OWN_OUT)/check_model_bad --edit slow tests/cases/model_bad/change_arc.py > $(OWN_OUT)/check_model_bad.log 2>&1; then \
	  echo "check-model-test: FAIL the changed model passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(OWN_OUT)/check_model_bad.log || \
	  { echo "check-model-test: FAIL the check did not report: $$line"; exit 1; }; done < tests/cases/model_bad/expected.txt
	@grep -F "check_model: FAIL" tests/cases/model_bad/expected.txt | while read -r line; do \
	  if grep -qF "$$line" $(OWN_OUT)/check_model_clean.log; then echo "check-model-test: FAIL the clean model also reports: $$line"; exit 1; fi; done
	@echo "check-model-test: PASS"

# Show that the antenna step rejects an input pin that reaches no cell
lef-antenna-test: $(OWN_VIEWS)/$(TOP).lef
	@mkdir -p $(OWN_OUT)/lef_antenna_bad
	@echo "lef-antenna-test: an input pin without a cell must fail the antenna step"
	@grep -v 'ANTENNA\|^# Antenna' $(OWN_VIEWS)/$(TOP).lef > $(OWN_OUT)/lef_antenna_bad/$(TOP).lef
	@if $(OPENROAD) -python -exit scripts/lef_antenna.py $(OWN_FINAL)/$(TOP).odb $(OWN_OUT)/lef_antenna_bad/$(TOP).lef \
	  --unread 'reg_wdata[31:16]' --edit tests/cases/lef_antenna_bad/disconnect.py > $(OWN_OUT)/lef_antenna_bad.log 2>&1; then \
	  echo "lef-antenna-test: FAIL the open pin passed"; exit 1; fi
	@grep -F -f tests/cases/lef_antenna_bad/expected.txt $(OWN_OUT)/lef_antenna_bad.log || \
	  { echo "lef-antenna-test: FAIL the step did not name the open pin"; exit 1; }
	@echo "lef-antenna-test: PASS"

# Release bars on the signed-off build
# The command records figures only in a run of its own, so the release run
# follows make signoff SIGNOFF_FLAGS=--record.
.PHONY: release
release: views
	$(SIGNOFF) run signoff/$(TOP).toml --release --out build/signoff/release

# Release 1.1 ECO sources
# The frozen RTL, bench and model are copied under build/eco/src and patched
# there, so that the 1.0 sources stay as they were released. The copy links
# the repository's tests, because the model's tests compare the committed
# scenario files with a fresh generation.
ECO := build/eco
# The 1.1 patches come first, then the configuration crossing's mend, which
# changes lines that eco/rtl.patch also touches, then the counter read's mend.
ECO_PATCHES := eco/model.patch eco/rtl.patch eco/tb.patch eco/crossing.patch eco/counter_read.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/*/*.py))

.PHONY: eco-sources eco-model-test
$(ECO)/src/inputs.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO)/src/patched.txt: $(ECO)/src/inputs.sha256
	rm -rf $(ECO)/src/rtl $(ECO)/src/tb $(ECO)/src/model $(ECO)/src/tests
	cp -r rtl tb model $(ECO)/src/
	ln -s $(CURDIR)/tests $(ECO)/src/tests
	rm -rf $(ECO)/src/model/__pycache__ $(ECO)/src/model/*/__pycache__
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -d $(ECO)/src -p1 --no-backup-if-mismatch -s < $$patch; done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-sources: $(ECO)/src/patched.txt

eco-model-test: eco-sources
	python3 $(ECO)/src/model/run_tests.py

# Release 1.1 functional ECO on the 1.0 final database
ECO_RTL_FILES = $(addprefix $(ECO)/src/,$(RTL_FILES))
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,512x32 64x64 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: eco eco-synth eco-diff eco-logic eco-views

# Synthesis of the patched RTL, by the frozen synthesis script
$(ECO)/synth/inputs.sha256: $(ECO)/src/patched.txt FORCE
	$(call stamp,$(ECO_RTL_FILES) flow/synth.tcl flow/abc.script)

$(ECO)/synth/$(TOP).v: $(ECO)/synth/inputs.sha256
	$(call run_stage,eco_synth,env SYNTH_DIR=$(ECO)/synth RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

eco-synth: $(ECO)/synth/$(TOP).v

# Registers with a new next state and the gates they need
$(ECO)/diff/inputs.sha256: $(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v flow/eco_diff.py)

$(ECO)/diff/patch.tcl: $(ECO)/diff/inputs.sha256
	$(call run_stage,eco_diff,python3 flow/eco_diff.py $(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v \
	  --liberty $(ECO_LIBERTY) --out $@ --summary $(ECO)/diff/summary.json)

eco-diff: $(ECO)/diff/patch.tcl

# Cones copied into the released layout, placed, clocked, stitched and routed
$(ECO)/logic/inputs.sha256: $(FINAL_DIR)/$(TOP).odb $(ECO)/diff/patch.tcl FORCE
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(ECO)/diff/patch.tcl flow/kit.tcl flow/eco_logic.tcl)

$(ECO)/logic/$(TOP).odb: $(ECO)/logic/inputs.sha256
	$(call run_stage,eco_logic,env ECO_START=$(FINAL_DIR)/$(TOP).odb ECO_PATCH=$(ECO)/diff/patch.tcl \
	  ECO_LOGIC_DIR=$(ECO)/logic $(OPENROAD) -exit -no_init flow/eco_logic.tcl)

eco-logic: $(ECO)/logic/$(TOP).odb

# Final database and GDS, by the frozen finish script
$(ECO)/final/inputs.sha256: $(ECO)/logic/$(TOP).odb FORCE
	$(call stamp,$(ECO)/logic/$(TOP).odb flow/kit.tcl flow/finish.tcl flow/stream.py)

$(ECO)/final/$(TOP).odb: $(ECO)/final/inputs.sha256
	$(call run_stage,eco_finish,env ECO_DIR=$(ECO)/logic FINAL_DIR=$(ECO)/final $(OPENROAD) -exit -no_init flow/finish.tcl)

eco: $(ECO)/final/$(TOP).odb

# Hand-off views of release 1.1, by the frozen views script
# From release 1.5 its models carry non-unate arcs by input edge, as the
# grade's and the low-power build's do: with one delay for each output edge,
# the model check found reg_wdata[0] 56 ps more pessimistic than flat timing.
$(ECO)/views/inputs.sha256 $(ECO)/views/$(TOP).lef: MODEL_EDGE_ARCS = 1
$(ECO)/views/inputs.sha256: $(ECO)/final/$(TOP).odb FORCE
	$(call stamp,$(ECO)/final/$(TOP).odb flow/kit.tcl flow/views.tcl scripts/lef_antenna.py scripts/layout_design.py constraints/func.sdc constraints/shift.sdc,$(VIEW_SETTINGS))

ECO_VIEW = env FINAL_DIR=$(ECO)/final VIEWS_DIR=$(ECO)/views
$(ECO)/views/$(TOP).lef: $(ECO)/views/inputs.sha256
	$(call run_stage,views_abstract,$(ECO_VIEW) VIEW=abstract $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_antenna,$(OPENROAD) -python -exit scripts/lef_antenna.py $(ECO)/final/$(TOP).odb $(ECO)/views/$(TOP).lef --unread 'reg_wdata[31:16]' --report $(ECO)/views/antenna.csv)
	$(call run_stage,views_slow,$(ECO_VIEW) VIEW=slow $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_fast,$(ECO_VIEW) VIEW=fast $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_slow_model,$(ECO_VIEW) VIEW=slow_model $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_fast_model,$(ECO_VIEW) VIEW=fast_model $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_func,$(ECO_VIEW) VIEW=func $(OPENROAD) -exit -no_init flow/views.tcl)
	$(call run_stage,views_shift,$(ECO_VIEW) VIEW=shift $(OPENROAD) -exit -no_init flow/views.tcl)

eco-views: $(ECO)/views/$(TOP).lef

# Own checks of release 1.1, on the ECO database and views
# The checks that read the 1.0 synthesis or placement alone (fanout-registers,
# check-chains) and the tests on committed cases stay with the 1.0 build.
ECO_OWN = OWN_FINAL=$(ECO)/final OWN_VIEWS=$(ECO)/views OWN_SIGNOFF=build/signoff/eco_full OWN_OUT=$(ECO)/checks

# Cells that the ECO removed, against the [frozen] exceptions of its sign-off
# eco-except rewrites the committed list after the ECO stage changed.
.PHONY: eco-except eco-except-check eco-except-test
eco-except: $(ECO)/logic/$(TOP).odb
	python3 flow/eco_except.py $(ECO)/logic/changes.txt signoff/$(TOP)_eco.toml --write

eco-except-check: $(ECO)/logic/$(TOP).odb
	python3 flow/eco_except.py $(ECO)/logic/changes.txt signoff/$(TOP)_eco.toml

# Show that the comparison rejects a list with one cell missing and one extra
eco-except-test:
	@mkdir -p $(ECO)
	@echo "eco-except-test: a list that misses a removed cell must fail the comparison"
	@if python3 flow/eco_except.py tests/cases/eco_except_bad/changes.txt tests/cases/eco_except_bad/config.toml > $(ECO)/eco_except_bad.log 2>&1; then \
	  echo "eco-except-test: FAIL the wrong list passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(ECO)/eco_except_bad.log || \
	  { echo "eco-except-test: FAIL the comparison did not report: $$line"; exit 1; }; done < tests/cases/eco_except_bad/expected.txt
	@echo "eco-except-test: PASS"

# Mutants of the changed modules alone, under the ECO configuration
# The configuration is the committed one with eco/mutants_keep.toml appended.
.PHONY: eco-mutants
eco-mutants: eco-sources
	cat signoff/$(TOP)_eco.toml eco/mutants_keep.toml > $(ECO)/$(TOP)_eco_mutants.toml
	$(SIGNOFF) run $(ECO)/$(TOP)_eco_mutants.toml --only mutants --out build/signoff/eco_mutants

# Picture of the final layout with the cells that the ECO added in red
.PHONY: eco-picture
eco-picture: $(ECO)/final/$(TOP).odb
	$(OPENROAD) -python -exit flow/eco_picture.py $(ECO)/final/$(TOP).odb $(ECO)/logic/changes.txt $(ECO)/final/$(TOP)_eco_cells.png

# Proof of the registers that the ECO keeps on random patterns alone
# Sign-off's equiv leaves them undecided (signoff/pending); this proof of the
# two synthesized netlists stands in for it. ABC's iprove took over half an
# hour for one register; &cec proves all of them in about a minute.
.PHONY: eco-prove eco-prove-test
ECO_PROVE = python3 scripts/eco_prove.py $(SYNTH_DIR)/$(TOP).v $(ECO)/synth/$(TOP).v --liberty $(ECO_LIBERTY)
eco-prove: $(ECO)/diff/patch.tcl
	$(ECO_PROVE) --summary $(ECO)/diff/summary.json --jobs 12 --out $(ECO)/prove

# Show that the proof rejects a register whose next state the ECO changed
eco-prove-test: $(ECO)/diff/patch.tcl
	@echo "eco-prove-test: reg_rdata[0], which reads FAILED_BLOCKS in 1.1, must fail the proof"
	@if $(ECO_PROVE) --registers 'reg_rdata[0]_reg' --out $(ECO)/prove_bad > $(ECO)/prove_bad.log 2>&1; then \
	  echo "eco-prove-test: FAIL the changed register passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(ECO)/prove_bad.log || \
	  { echo "eco-prove-test: FAIL the proof did not report: $$line"; exit 1; }; done < tests/cases/eco_prove_bad/expected.txt
	@echo "eco-prove-test: PASS"

# Four-state check of the patched RTL
.PHONY: eco-four-state
eco-four-state: eco-sources
	FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_OUT=$(ECO)/checks/four_state scripts/four_state.sh

.PHONY: eco-checks eco-signoff eco-release
eco-checks: eco-views eco-except-check eco-except-test eco-picture eco-prove-test eco-prove eco-four-state \
  config-reset-bench-eco config-reset-bench-test counter-read-bench-test-eco
	$(MAKE) final-floorplan scan-shift scan-shift-test clock-tree utilization check-model check-model-test lef-antenna-test \
	  four-state-netlist four-state-netlist-test $(ECO_OWN) FOUR_STATE_NETLIST_DESIGN=eco/design.json

# Whole sign-off of release 1.1 under its own configuration
eco-signoff: eco-checks
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(TOP)_eco.toml --out build/signoff/eco_full $(SIGNOFF_FLAGS)
	$(MAKE) current-density sram-window sram-window-test $(ECO_OWN)
	$(MAKE) eco-steady eco-breakdown power-estimate-test

# Power of release 1.1 in the steady-state window, and its breakdown
.PHONY: eco-steady eco-breakdown
eco-steady: eco-views
	$(SIGNOFF) run signoff/$(TOP)_eco_steady.toml --only power --out build/signoff/eco_steady

eco-breakdown: eco-sources
	$(MAKE) power-breakdown $(ECO_OWN) OWN_OUT=$(ECO)/checks/breakdown_whole
	$(MAKE) power-breakdown $(ECO_OWN) OWN_SIGNOFF=build/signoff/eco_steady OWN_OUT=$(ECO)/checks/breakdown_steady

# Release bars of release 1.1, on the signed-off ECO build
eco-release: eco-views
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --release --out build/signoff/eco_release

# 130 MHz grade
# The grade is the 1.1 function built afresh for a 7.692 ns clk, in a folder
# of its own, by the same stage scripts and constraints with its own period
# and stream budgets. Its pins are copied from the 1.0 floorplan, so it drops
# into the place of the released block.
GRADE := build/grade130
GRADE_RTL_FILES = $(ECO_RTL_FILES)
GRADE_MAKE = $(MAKE) --no-print-directory FLOW=$(GRADE)/flow VIEWS_DIR=$(GRADE)/views RTL_FILES="$(GRADE_RTL_FILES)" \
  CLK_PERIOD_NS=7.692 CLK_SETUP_NS=0.231 STREAM_INPUT_NS=3.077 STREAM_OUTPUT_NS=3.462 \
  PIN_START=$(FLOORPLAN_DIR)/$(TOP).odb PIN_BUFFERS=1 MODEL_EDGE_ARCS=1 CLOCK_SPREAD_MAX=0.30 \
  FLOORPLAN_CHECK_FLAGS="--outline $(FLOORPLAN_DIR)/$(TOP).odb"
GRADE_OWN = OWN_SIGNOFF=build/signoff/grade_full OWN_OUT=$(GRADE)/checks
# The grade's SRAM leads are held to the window derived on its own layout.
GRADE_LEAD = CLOCK_TREE_FLAGS="--lead-window $(GRADE)/checks/sram_window/sram_window.txt"

GRADE_STAGES := synth floorplan scan pdn place stitch cts route eco finish views
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-check-floorplan grade-early grade-ci-flow \
  grade-function grade-checks grade-signoff grade-release

$(addprefix grade-,$(GRADE_STAGES)): eco-sources floorplan
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade-check-floorplan: eco-sources floorplan
	$(GRADE_MAKE) check-floorplan check-floorplan-test

grade-early: eco-sources floorplan
	$(GRADE_MAKE) place
	$(SIGNOFF) run signoff/$(TOP)_130.toml --early $(GRADE)/flow/place/$(TOP).odb --out $(GRADE)/early

grade-ci-flow: grade-check-floorplan grade-early

grade-function: eco-sources
	$(SIGNOFF) run signoff/$(TOP)_130.toml --only lock,design,bench --out build/signoff/grade_function

# Own checks of the grade's routed block and views
# The Icarus four-state check of the netlist runs last in grade-signoff, after
# the sign-off run and the checks that read its reports, because on earlier
# grade netlists it failed on the gate models' pessimism.
grade-checks: eco-sources floorplan
	$(MAKE) config-reset-bench-eco CONFIG_RESET_OUT=$(GRADE)/checks/config_reset
	$(GRADE_MAKE) views check-chains final-floorplan scan-shift scan-shift-test clock-tree-test \
	  utilization fanout-registers lef-antenna-test check-model check-model-test four-state-netlist-test \
	  four-state-resolve four-state-resolve-test $(GRADE_OWN) FOUR_STATE_NETLIST_DESIGN=grade/design.json

# Whole sign-off of the grade under its own configuration
grade-signoff: grade-checks
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(TOP)_130.toml --out build/signoff/grade_full $(SIGNOFF_FLAGS)
	$(GRADE_MAKE) current-density $(GRADE_OWN)
	$(MAKE) grade-window
	$(GRADE_MAKE) four-state-netlist $(GRADE_OWN) FOUR_STATE_NETLIST_DESIGN=grade/design.json

# Four-state checks of the grade's final netlist, the resolved one and Icarus alone
.PHONY: grade-four-state
grade-four-state: eco-sources floorplan
	$(GRADE_MAKE) four-state-resolve four-state-resolve-test four-state-netlist $(GRADE_OWN) FOUR_STATE_NETLIST_DESIGN=grade/design.json

# Registers run of the 1.1 bench at exactly the grade's period
# It fails: at 7.692 ns the two clocks' phases repeat every 100 ns, which the
# run's phase sweep cannot cover (signoff/pending). The grade's configuration
# runs it at 7.70 ns. This target is outside make signoff and CI.
.PHONY: grade-phase-sweep
grade-phase-sweep: eco-sources
	CLK_PERIOD_NS=7.692 RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILE=$(ECO)/src/tb/kourou_rsd_tb.sv \
	  BENCH_OUT=build/grade_phase_sweep scripts/run_bench.sh registers

# SRAM lead window derived on the grade's layout, and its leads held to it
# Both read the parasitics of the grade's whole sign-off run.
.PHONY: grade-window
grade-window: eco-sources floorplan
	$(GRADE_MAKE) sram-window sram-window-test $(GRADE_OWN)
	$(GRADE_MAKE) clock-tree $(GRADE_OWN) $(GRADE_LEAD)

# Timing models of the grade against its flat timing
# It reads only the grade's views, so it runs ahead of the whole sign-off.
.PHONY: grade-model
grade-model: eco-sources floorplan
	$(GRADE_MAKE) views check-model check-model-test $(GRADE_OWN)

# Release bars of the grade, on its signed-off build
grade-release: eco-sources floorplan
	$(GRADE_MAKE) views
	$(SIGNOFF) run signoff/$(TOP)_130.toml --release --out build/signoff/grade_release

# Power by unit and cell group
# The power table of a sign-off run is split over the units of the final
# netlist, and its group sums are held to the run's own figures. Registers
# that synthesis named after a net of another module are placed by the RTL
# of the build in OWN_FINAL: release 1.1's for the ECO database, else
# RTL_FILES.
.PHONY: power-breakdown power-breakdown-test bank-activity
POWER_BREAKDOWN_RTL ?= $(if $(filter $(ECO)/final,$(patsubst %/,%,$(OWN_FINAL))),$(ECO_RTL_FILES),$(RTL_FILES))
POWER_BREAKDOWN_FLAGS = --liberty $(ECO_LIBERTY) --rtl $(POWER_BREAKDOWN_RTL)
power-breakdown: $(if $(filter $(ECO)/%,$(POWER_BREAKDOWN_RTL)),eco-sources)
	python3 scripts/power_breakdown.py $(OWN_SIGNOFF)/power/instances.tsv $(OWN_FINAL)/$(TOP).v \
	  --report $(OWN_SIGNOFF)/report.json --out $(OWN_OUT)/power_breakdown $(POWER_BREAKDOWN_FLAGS)

# Show that the breakdown rejects power tables cut short or with a wrong total
power-breakdown-test:
	@mkdir -p $(OWN_OUT)
	@echo "power-breakdown-test: a table cut inside a line, one with a wrong row total and one cut after a row must fail"
	@rm -f $(OWN_OUT)/power_breakdown_bad.log
	@for table in instances wrong_total short; do \
	  echo "power-breakdown-test: $$table.tsv"; \
	  if python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad/$$table.tsv $(OWN_FINAL)/$(TOP).v \
	    --report tests/cases/power_breakdown_bad/report.json --out $(OWN_OUT)/power_breakdown_bad $(POWER_BREAKDOWN_FLAGS) \
	    >> $(OWN_OUT)/power_breakdown_bad.log 2>&1; then \
	    echo "power-breakdown-test: FAIL $$table.tsv passed"; exit 1; fi; done
	@while read -r line; do grep -qF "$$line" $(OWN_OUT)/power_breakdown_bad.log || \
	  { echo "power-breakdown-test: FAIL the breakdown did not report: $$line"; exit 1; }; done < tests/cases/power_breakdown_bad/expected.txt
	@echo "power-breakdown-test: PASS"

# Fraction of clock cycles in which each register bank changes on the
# bench's workload run, over the whole run and the steady-state window (from
# the first input byte of the third block to the output TLAST of the fourth)
BANK_ACTIVITY_RTL ?= $(ECO_RTL_FILES)
BANK_ACTIVITY_WINDOW ?= 36071.0 104830.3
bank-activity: eco-sources
	python3 scripts/bank_activity.py --rtl $(BANK_ACTIVITY_RTL) --bench $(ECO)/src/tb/kourou_rsd_tb.sv \
	  --window $(BANK_ACTIVITY_WINDOW) --out $(OWN_OUT)/bank_activity

# Low-power build (release 1.3)
# The 1.1 function, patched for power by lp/*.patch after the 1.1 patches, is
# built afresh at 115 MHz in a folder of its own by the same stage scripts,
# with the power settings of the clock tree and ECO stages. Its pins are
# copied from the 1.0 floorplan, so it drops into the place of the released
# block.
LP := build/lp
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(addprefix $(LP)/src/,$(RTL_FILES))
LP_SETTINGS ?= PLACE_OPTIONS="-density 0.65 -pad_left 1 -pad_right 1 -routability_driven" CTS_CLUSTER_DIAMETER=80 \
  CTS_SPREAD_AIM=0.20 CTS_LEAF_SLEW=125 CTS_GATE_HANG=0.1 CTS_INPUT_SLACK=1.0 CTS_SETUP_MARGIN=0.35 \
  ROUTE_ADJUSTMENT="0.60 0.45 0.15" ROUTE_SETUP_MARGIN=0.3 ECO_RECOVER_POWER=100 MEND=1 PLACE_CHANNEL_DENSITY=0 \
  MODEL_EDGE_ARCS=1
LP_MAKE = $(MAKE) --no-print-directory FLOW=$(LP)/flow VIEWS_DIR=$(LP)/views RTL_FILES="$(LP_RTL_FILES)" \
  PIN_START=$(FLOORPLAN_DIR)/$(TOP).odb FLOORPLAN_CHECK_FLAGS="--outline $(FLOORPLAN_DIR)/$(TOP).odb" $(LP_SETTINGS)
LP_OWN = OWN_SIGNOFF=build/signoff/lp_full OWN_OUT=$(LP)/checks

.PHONY: lp-sources
$(LP)/src/inputs.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(LP_PATCHES))

$(LP)/src/patched.txt: $(LP)/src/inputs.sha256
	rm -rf $(LP)/src/rtl $(LP)/src/tb $(LP)/src/model $(LP)/src/tests
	cp -r rtl tb model $(LP)/src/
	ln -s $(CURDIR)/tests $(LP)/src/tests
	rm -rf $(LP)/src/model/__pycache__ $(LP)/src/model/*/__pycache__
	for patch in $(ECO_PATCHES) $(LP_PATCHES); do echo "lp: applying $$patch"; patch -d $(LP)/src -p1 --no-backup-if-mismatch -s < $$patch; done
	printf '%s\n' $(ECO_PATCHES) $(LP_PATCHES) > $@

lp-sources: $(LP)/src/patched.txt

LP_STAGES := synth floorplan scan pdn place stitch cts route eco mend finish views
.PHONY: $(addprefix lp-,$(LP_STAGES)) lp-check-floorplan lp-early lp-function

$(addprefix lp-,$(LP_STAGES)): lp-sources floorplan
	$(LP_MAKE) $(patsubst lp-%,%,$@)

lp-check-floorplan: lp-sources floorplan
	$(LP_MAKE) check-floorplan check-floorplan-test

lp-early: lp-sources floorplan
	$(LP_MAKE) place
	$(SIGNOFF) run signoff/$(TOP)_lp.toml --early $(LP)/flow/place/$(TOP).odb --out $(LP)/early

lp-function: lp-sources
	$(SIGNOFF) run signoff/$(TOP)_lp.toml --only lock,design,bench --out build/signoff/lp_function

lp-ci-flow: lp-check-floorplan lp-early

# Own checks of the low-power build's routed block and views
LP_LEAD = CLOCK_TREE_FLAGS="--lead-window $(LP)/checks/sram_window/sram_window.txt"
.PHONY: lp-ci-flow lp-checks lp-signoff lp-window lp-steady lp-breakdown lp-release
lp-checks: lp-sources floorplan lp-gate-proofs lp-gate-proofs-test stream-flush-bench stream-flush-bench-test config-reset-bench-lp
	$(MAKE) counter-read-bench-test-lp COUNTER_READ_OUT=$(LP)/checks/counter_read
	$(MAKE) stream-bench STREAM_BENCH_RTL="$(LP_RTL_FILES)" STREAM_BENCH_OUT=$(LP)/checks/stream_bench
	$(LP_MAKE) views check-chains final-floorplan scan-shift scan-shift-test clock-tree-test \
	  utilization fanout-registers lef-antenna-test check-model check-model-test four-state-netlist-test \
	  four-state-resolve four-state-resolve-test $(LP_OWN) FOUR_STATE_NETLIST_DESIGN=lp/design.json
	FOUR_STATE_DESIGN=lp/design.json FOUR_STATE_OUT=$(LP)/checks/four_state scripts/four_state.sh

# Frame buffer flush bench of the low-power RTL, and its failing case
# It compares every byte of each closed buffer, read after the flush, and the
# output. The bad case drops lane 2 from the flush's byte mask.
.PHONY: stream-flush-bench stream-flush-bench-test
stream-flush-bench: lp-sources
	BENCH_TOP=stream_flush_tb BENCH_OUT=$(LP)/checks/stream_flush RTL_FILES="$(LP_RTL_FILES)" scripts/run_bench.sh

stream-flush-bench-test: lp-sources
	@rm -rf $(LP)/checks/stream_flush_bad/logs
	@mkdir -p $(LP)/checks/stream_flush_bad
	@echo "stream-flush-bench-test: lane 2 dropped from the flush mask must fail the bench"
	@if BENCH_TOP=stream_flush_tb BENCH_OUT=$(LP)/checks/stream_flush_bad RTL_FILES="$(LP_RTL_FILES)" scripts/run_bench.sh \
	  --patch tests/cases/stream_flush_bad/buffer_manager.patch > $(LP)/checks/stream_flush_bad/run.log 2>&1; then \
	  echo "stream-flush-bench-test: FAIL the dropped lane passed"; exit 1; fi
	@grep -q "0 passed, 2 failed" $(LP)/checks/stream_flush_bad/run.log || \
	  { echo "stream-flush-bench-test: FAIL not every run failed"; exit 1; }
	@while read -r line; do grep -qF "$$line" $(LP)/checks/stream_flush_bad/run.log $(LP)/checks/stream_flush_bad/logs/*.log || \
	  { echo "stream-flush-bench-test: FAIL the bench did not report: $$line"; exit 1; }; done < tests/cases/stream_flush_bad/expected.txt
	@echo "stream-flush-bench-test: PASS"

# Whole sign-off of the low-power build, its steady-state power and its breakdown
# The Icarus four-state check of the netlist runs last, as on the grade.
lp-signoff: lp-checks
	$(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(TOP)_lp.toml --out build/signoff/lp_full $(SIGNOFF_FLAGS)
	$(LP_MAKE) current-density $(LP_OWN)
	$(MAKE) lp-window lp-steady lp-breakdown
	$(LP_MAKE) four-state-netlist $(LP_OWN) FOUR_STATE_NETLIST_DESIGN=lp/design.json

# SRAM lead window derived on the build's layout, and its leads held to it
lp-window: lp-sources floorplan
	$(LP_MAKE) sram-window sram-window-test $(LP_OWN)
	$(LP_MAKE) clock-tree $(LP_OWN) $(LP_LEAD)

# Power in the steady-state window, by the sign-off's power check
lp-steady: lp-sources floorplan
	$(LP_MAKE) views
	$(SIGNOFF) run signoff/$(TOP)_lp_steady.toml --only power --out build/signoff/lp_steady

# Power by unit and group, on the whole run and in the window
lp-breakdown: lp-sources floorplan
	$(LP_MAKE) power-breakdown $(LP_OWN) OWN_SIGNOFF=build/signoff/lp_full OWN_OUT=$(LP)/checks/breakdown_whole
	$(LP_MAKE) power-breakdown $(LP_OWN) OWN_SIGNOFF=build/signoff/lp_steady OWN_OUT=$(LP)/checks/breakdown_steady

# Mutants of the changed modules alone, under the low-power configuration
# The configuration is the committed one with lp/mutants_keep.toml appended.
.PHONY: lp-mutants
lp-mutants: lp-sources
	cat signoff/$(TOP)_lp.toml lp/mutants_keep.toml > $(LP)/$(TOP)_lp_mutants.toml
	$(SIGNOFF) run $(LP)/$(TOP)_lp_mutants.toml --only mutants --out build/signoff/lp_mutants

# Proofs that survivors 12, 18 and 104 of the focused draw leave every port as the RTL has it
# Each proof runs on the low-power RTL and on the RTL with the survivor's patch from
# tests/cases/lp_survivor_*. Survivor 11 writes only bytes that are never read, which the run
# record of these survivors shows without a proof.
LP_SURVIVOR_FORMAL := build/lp_survivors/formal
.PHONY: lp-survivors lp-survivors-test
lp-survivors: lp-sources
	FORMAL_OUT=$(LP_SURVIVOR_FORMAL) tests/formal/run_survivor_proofs.sh

# Show that each proof rejects a live change next to its survivor
lp-survivors-test: lp-sources
	@echo "lp-survivors-test: the dirty bank on the falling edge, mask bit 26 and a free start cap must fail"
	@FORMAL_OUT=$(LP_SURVIVOR_FORMAL) tests/formal/run_survivor_proofs.sh --bad
	@for case in lp_survivor_12_bad lp_survivor_18_bad lp_survivor_104_bad; do \
	  while read -r line; do grep -qF "$$line" $(LP_SURVIVOR_FORMAL)/$$case.log || \
	    { echo "lp-survivors-test: FAIL $$case did not report: $$line"; exit 1; }; done < tests/cases/$$case/expected.txt; done
	@echo "lp-survivors-test: PASS"

# Release bars of the low-power build, on its signed-off build
lp-release: lp-sources floorplan
	$(LP_MAKE) views
	$(SIGNOFF) run signoff/$(TOP)_lp.toml --release --out build/signoff/lp_release

# Clock gate proofs of the low-power patch, on the 1.1 RTL
# Each gated bank must keep its value over every edge at which its gate's
# enable is low. The SRAM address and data registers, which follow their inputs
# on every edge in 1.1, must instead hold the same values at every macro access.
LP_GATE_FORMAL := build/lp_gates/formal
.PHONY: lp-gate-proofs lp-gate-proofs-test
lp-gate-proofs: eco-sources lp-sources
	FORMAL_OUT=$(LP_GATE_FORMAL) tests/formal/run_gate_proofs.sh

# Show that the proof rejects the counter gate without the length error pulse
lp-gate-proofs-test: eco-sources lp-sources
	@echo "lp-gate-proofs-test: the counter gate's enable without length_error must fail its proof"
	@FORMAL_OUT=$(LP_GATE_FORMAL) tests/formal/run_gate_proofs.sh gate_counters_bad
	@while read -r line; do grep -qF "$$line" $(LP_GATE_FORMAL)/gate_counters_bad.log || \
	  { echo "lp-gate-proofs-test: FAIL the proof did not report: $$line"; exit 1; }; done < tests/cases/gate_counters_bad/expected.txt
	@echo "lp-gate-proofs-test: PASS"

# Workload power of a placed or clock tree database
# The bench's workload runs on the database's netlist in Verilator, and its
# activity is annotated in OpenROAD at the typical corner with parasitics
# estimated from placement, also on a routed database, so that every stage
# from placement on is estimated alike.
POWER_ESTIMATE_ODB ?= $(LP)/flow/place/$(TOP).odb
POWER_ESTIMATE_BENCH ?= $(ECO)/src/tb/kourou_rsd_tb.sv
POWER_ESTIMATE_OUT ?= build/power_estimate
# Window of the run, FROM_NS TO_NS (the steady state of 1.1 is 36071.0 104830.3)
POWER_ESTIMATE_WINDOW ?=
.PHONY: power-estimate power-estimate-test
power-estimate: eco-sources
	python3 scripts/power_estimate.py $(POWER_ESTIMATE_ODB) --bench $(POWER_ESTIMATE_BENCH) \
	  --out $(POWER_ESTIMATE_OUT) --openroad $(OPENROAD) $(if $(POWER_ESTIMATE_WINDOW),--window $(POWER_ESTIMATE_WINDOW))

# Show that the estimate rejects activity whose scope matches nothing, and a
# window that ends before it starts
power-estimate-test: eco-sources
	@mkdir -p $(POWER_ESTIMATE_OUT)
	@echo "power-estimate-test: the handshake bench's activity must fail the annotation floor"
	@if python3 scripts/power_estimate.py $(ECO)/final/$(TOP).odb --bench $(POWER_ESTIMATE_BENCH) \
	  --saif tests/cases/power_estimate_bad/handshake.saif --out $(POWER_ESTIMATE_OUT)/bad --openroad $(OPENROAD) \
	  > $(POWER_ESTIMATE_OUT)/bad.log 2>&1; then \
	  echo "power-estimate-test: FAIL the unmatched activity passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(POWER_ESTIMATE_OUT)/bad.log || \
	  { echo "power-estimate-test: FAIL the estimate did not report: $$line"; exit 1; }; done < tests/cases/power_estimate_bad/expected.txt
	@echo "power-estimate-test: a window from 104830.3 to 36071.0 ns must be refused"
	@if python3 scripts/power_estimate.py $(ECO)/final/$(TOP).odb --bench $(POWER_ESTIMATE_BENCH) \
	  --window 104830.3 36071.0 --out $(POWER_ESTIMATE_OUT)/bad_window --openroad $(OPENROAD) \
	  > $(POWER_ESTIMATE_OUT)/bad_window.log 2>&1; then \
	  echo "power-estimate-test: FAIL the reversed window passed"; exit 1; fi
	@while read -r line; do grep -qF "$$line" $(POWER_ESTIMATE_OUT)/bad_window.log || \
	  { echo "power-estimate-test: FAIL the estimate did not report: $$line"; exit 1; }; \
	  done < tests/cases/power_estimate_bad/window/expected.txt
	@echo "power-estimate-test: PASS"
