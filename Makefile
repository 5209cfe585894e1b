# -----------------------------------------------------------------------------
# Makefile: build, check and sign-off of the logger
# -----------------------------------------------------------------------------

SHELL   := bash
THREADS ?= 4
LEVELS  := plog_slice plog
STAGES  := floorplan place cts route finish eco

include tools/flow.mk
include scripts/checks.mk
-include model/model.mk

.PHONY: all synth floorplan place cts route finish eco sim lint model equiv \
        check early ci ci-flow signoff handoff versions clean macro-views FORCE
.DELETE_ON_ERROR:

all: ci-flow

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

design_list = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$1.json'))$2))")

rtl_plog_slice := $(call design_list,plog_slice,['files'])
rtl_plog       := $(call design_list,plog,['files'])
bench_files    := $(call design_list,plog,['bench']['files'])
bench_top      := $(shell python3 -c "import json; print(json.load(open('designs/plog.json'))['bench']['top'])")

# Synthesis and layout read the layout constraints, which source the interfaces
sdc_plog_slice := constraints/plog_slice_layout.sdc constraints/plog_slice_interfaces.sdc
sdc_plog       := constraints/plog_layout.sdc constraints/plog_interfaces.sdc

flow_lib := $(wildcard flow/lib/*.tcl) tools/repair.tcl

# LAST_STAGE ends the flow early, at any stage. Continuous integration and
# the whole sign-off take every stage that a level has a script for (the
# slice ends with its repair stage eco, the top with finish).
LAST_STAGE ?= $(lastword $(STAGES))
stage_count := $(words $(shell echo '$(STAGES)' | sed -E 's/(.*\b$(LAST_STAGE)\b).*/\1/'))
RUN_STAGES  := $(wordlist 1,$(stage_count),$(STAGES))

# Stage scripts that exist so far, and the settings that every stage reads
stages_of   = $(foreach stage,$(RUN_STAGES),$(if $(wildcard flow/$1/$(stage).tcl),$(stage)))
settings_of = $(filter-out $(STAGES:%=flow/$1/%.tcl) flow/$1/views.tcl,$(wildcard flow/$1/*))
last_stage  = $(lastword $(call stages_of,$1))

# The slice's abstract and timing views, which the top reads as a macro
SLICE_VIEWS := build/plog_slice/views/plog_slice.lef build/plog_slice/views/plog_slice.gds \
               $(foreach corner,slow typical fast,build/plog_slice/views/plog_slice_$(corner).lib)
SLICE_LIB   := $(wildcard build/plog_slice/views/plog_slice_slow.lib)

# -----------------------------------------------------------------------------
# Build folder
# -----------------------------------------------------------------------------

# build/ is normally a link to a cache folder made by hand. A fresh checkout
# gets a plain folder.
build:
	mkdir -p build

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or its command changes.
# The stamp is rewritten only then, so its date moves only then. The thread
# count is left out, since results do not depend on it.
# $(call stamp,FILES,COMMAND)
define stamp
@mkdir -p $(@D)
@{ sha256sum $1; echo '$2' | sed -E 's/(THREADS=|-threads )[0-9]+//g'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

define synth_rules
build/$1/synth/inputs.sha: FORCE | build
	$$(call stamp,$$(rtl_$1) designs/$1.json tools/synth.tcl $$(sdc_$1) $(if $(filter plog,$1),$$(SLICE_LIB)),$$(call synthesize,$1))

build/$1/synth/synth.v: build/$1/synth/inputs.sha
	$$(call synthesize,$1) > build/$1/synth/synth.log 2>&1 || { tail -20 build/$1/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$1/synth/synth.log
	@cat build/$1/synth/vt.txt

$1-synth: build/$1/synth/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# $(call stage_rules,LEVEL,STAGE,PREVIOUS_OUTPUT,EXTRA_INPUTS)
define stage_rules
build/$1/$2.sha: build/$1/$3 $4 FORCE
	$$(call stamp,build/$1/$3 flow/$1/$2.tcl $$(flow_lib) $$(call settings_of,$1) $$(sdc_$1) $4,$$(call lay_out,$1,$2))

build/$1/$2.odb: build/$1/$2.sha
	$$(call lay_out,$1,$2) > build/$1/$2.log 2>&1 || { tail -20 build/$1/$2.log; exit 1; }

$1-$2: build/$1/$2.odb
endef

previous_floorplan := synth/synth.v
previous_place     := floorplan.odb
previous_cts       := place.odb
previous_route     := cts.odb
previous_finish    := route.odb
previous_eco       := finish.odb

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage),$(previous_$(stage)),$(if $(filter plog,$(level)),$(SLICE_VIEWS))))))

# Slice views from its latest stage
build/plog_slice/views.sha: build/plog_slice/$(call last_stage,plog_slice).odb FORCE
	$(call stamp,$< flow/plog_slice/views.tcl $(flow_lib),$(call lay_out,plog_slice,views))

# One session for each corner, so that no view takes another corner's delays
$(SLICE_VIEWS) &: build/plog_slice/views.sha
	for corner in slow typical fast; do \
	  CORNER=$$corner STAGE=$(call last_stage,plog_slice) $(call lay_out,plog_slice,views) > build/plog_slice/views_$$corner.log 2>&1 \
	    || { tail -20 build/plog_slice/views_$$corner.log; exit 1; }; \
	done

plog_slice-views: $(SLICE_VIEWS)

# The hand-off views of both levels, with each level's constraints by mode
handoff: plog_slice-views plog-views
	for level in plog_slice plog; do \
	  mkdir -p build/$$level/views/constraints; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_mbist.sdc constraints/$${level}_shift.sdc \
	    constraints/$${level}_interfaces.sdc build/$$level/views/constraints/; \
	done

# The top's hand-off views, one session for each corner
plog-views: build/plog/$(call last_stage,plog).odb
	for corner in slow typical fast; do \
	  CORNER=$$corner $(call lay_out,plog,views) > build/plog/views_$$corner.log 2>&1 \
	    || { tail -20 build/plog/views_$$corner.log; exit 1; }; \
	done

synth floorplan place cts route finish: %: plog_slice-% plog-%
eco: plog_slice-eco

# -----------------------------------------------------------------------------
# Simulation and lint
# -----------------------------------------------------------------------------

KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS    := $(addprefix $(KIT_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
MACRO_MODELS := $(wildcard models/*.sv)
BENCH_RUNS = python3 -c "import json; print('\n'.join(json.load(open('designs/plog.json'))['bench']['plusargs']))"
PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('designs/plog.json'))['clocks'][0]['period_ns'])")

# The bench in the four-state simulator, then in Verilator, once per run
sim: | build
	mkdir -p build/sim
	printf '%s\n' $(addprefix -v ,$(KIT_CELLS)) $(rtl_plog) $(bench_files) > build/sim/bench.f
	$(BENCH_RUNS) | while read -r run; do \
	  echo "simulator: $$run"; \
	  $(call simulate,build/sim/bench.f,$(bench_top),1,$$run +period_ns=$(PERIOD_NS)) > build/sim/run.log 2>&1; \
	  status=$$?; tail -3 build/sim/run.log; \
	  grep -q "^BENCH PASS" build/sim/run.log && [ $$status -eq 0 ] || exit 1; \
	done
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --top-module $(bench_top) \
	  --Mdir build/sim/verilator -o bench $(addprefix -v ,$(KIT_CELLS)) $(rtl_plog) $(bench_files) > build/sim/verilator.log 2>&1
	$(BENCH_RUNS) | while read -r run; do \
	  echo "verilator: $$run"; \
	  build/sim/verilator/bench $$run +period_ns=$(PERIOD_NS) > build/sim/run.log 2>&1; \
	  status=$$?; tail -3 build/sim/run.log; \
	  grep -q "^BENCH PASS" build/sim/run.log && [ $$status -eq 0 ] || exit 1; \
	done

# The kit's cell models and the macro models are read as libraries, and
# their own warnings are left out
lint: | build
	mkdir -p build/lint
	printf '%s\n' '`verilator_config' 'lint_off -file "$(FLOW_HOME)/*"' 'lint_off -file "models/*"' > build/lint/waivers.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module plog_slice build/lint/waivers.vlt \
	  $(addprefix -v ,$(KIT_CELLS)) $(addprefix -v ,$(MACRO_MODELS)) $(rtl_plog_slice)
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module plog build/lint/waivers.vlt \
	  $(addprefix -v ,$(KIT_CELLS)) $(addprefix -v ,$(MACRO_MODELS)) $(rtl_plog)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The netlist of the last stage that has a script, else the synthesized one
last_netlist = $(if $(call last_stage,$1),build/$1/$(call last_stage,$1).v,build/$1/synth/synth.v)
last_target  = $(if $(call last_stage,$1),$1-$(call last_stage,$1),$1-synth)

$(foreach level,$(LEVELS),$(eval equiv-$(level): $(call last_target,$(level))))

equiv-%: FORCE
	$(call prove,$*,$(call last_netlist,$*))

equiv: $(LEVELS:%=equiv-%)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The macros' Liberty views without their power, which sign-off reads so
# that each macro counts at the requirements' estimate alone
MACRO_VIEWS := $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,build/macro_views/$(macro).lib)

$(MACRO_VIEWS) &: scripts/macro_views.py | build
	python3 scripts/macro_views.py build/macro_views

macro-views: $(MACRO_VIEWS)

# Quick checks of sources and bench, as in every landing
check: $(MACRO_VIEWS) | build
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff_$${level}_check || exit 1; \
	done

# Constraints of each level against its placed layout, else its netlist
early_input = $(if $(wildcard flow/$1/place.tcl),build/$1/place.def,build/$1/synth/synth.v)

# Each in a folder of its own, so that the whole run's folder stays
early-%: $(MACRO_VIEWS) FORCE
	signoff run signoff/$*.toml --early $(call early_input,$*) --out build/signoff_early_$*

early: $(LEVELS:%=early-%)

# The flow at full size as far as each level has scripts, slice first
ci-flow:
	$(MAKE) plog_slice-synth $(foreach stage,$(call stages_of,plog_slice),plog_slice-$(stage))
	$(if $(wildcard flow/plog_slice/views.tcl),$(MAKE) plog_slice-views)
	$(MAKE) plog-synth $(foreach stage,$(call stages_of,plog),plog-$(stage))
	$(MAKE) equiv

ci:
	bash scripts/ci_run.sh

print-stages:
	@echo $(call stages_of,$(LEVEL))

# The whole sign-off from a clean build, outside CI. Both levels are laid
# out first, and the own checks (check-own and flat-timing) judge the
# layouts before the sign-off command runs at each level, slice first. Every
# part runs even when an earlier one fails, and the target fails if any
# does. Six jobs keep the slice's run within the machine's memory, and the
# top's fits with eight. Layouts repeat exactly only at a fixed thread
# count, and the reported ones are built with eight. A run with --record
# writes the figures to runs/signoff.csv. A release run compares its figures
# with that record, so it follows a recorded run whose record is committed:
# make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_JOBS     ?= 6
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_THREADS  ?= 8
SIGNOFF_FLAGS    ?= --record

signoff:
	rm -rf build/plog_slice build/plog build/macro_views
	$(MAKE) macro-views
	$(MAKE) plog_slice-$(call last_stage,plog_slice) plog_slice-views THREADS=$(SIGNOFF_THREADS)
	$(MAKE) plog-$(call last_stage,plog) THREADS=$(SIGNOFF_THREADS)
	status=0; \
	$(MAKE) -k check-own flat-timing || { status=1; echo "signoff: own checks FAILED"; }; \
	signoff run signoff/plog_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/plog.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) || status=1; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf build/plog_slice build/plog build/sim

FORCE:
