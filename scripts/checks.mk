# -----------------------------------------------------------------------------
# checks.mk: own layout checks and gate-level test simulations
# -----------------------------------------------------------------------------

include tools/checks.mk

CHECK_THREADS := 2
# The stage under check: each level's last stage unless CHECK_STAGE names one
check_stage   = $(or $(CHECK_STAGE),$(call last_stage,$1))
CHK           := build/chk
CHECK_LEVELS  := $(or $(LEVEL),plog_slice plog)

.PHONY: check-own check-slvt check-utilization check-chains check-test-levels check-clock check-clock-slice \
        flat-timing sim-scan sim-scan-slice sim-scan-top sim-x sim-x-gate check-bad

check-own: check-slvt check-utilization check-chains check-test-levels check-clock sim-scan sim-x

# Inputs of the stage under check
check_def     = build/$1/$(call check_stage,$1).def
check_netlist = build/$1/$(call check_stage,$1).v
SLICE_LEF     := build/plog_slice/views/plog_slice.lef

# Kit cell models of every flavour, and the project's macro models
CHECK_CELLS  := $(CHK)/cells/asap7_cells.v
CHECK_MODELS := $(addprefix -v ,$(CHECK_CELLS) models/fakeram7_64x256.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv)

$(CHECK_CELLS): scripts/kit_cells.py
	mkdir -p $(@D)
	python3 scripts/kit_cells.py $@

# -----------------------------------------------------------------------------
# SLVT share and utilization
# -----------------------------------------------------------------------------

check-slvt:
	$(foreach level,$(CHECK_LEVELS),echo "== SLVT share: $(level), $(call check_netlist,$(level))" && \
	  python3 scripts/check_slvt.py $(call check_netlist,$(level)) && ) true

check-utilization:
	$(foreach level,$(CHECK_LEVELS),echo "== utilization: $(level), $(call check_def,$(level))" && \
	  python3 scripts/check_utilization.py $(call check_def,$(level)) --level $(level) \
	    --stage $(call check_stage,$(level)) $(if $(filter plog,$(level)),--lef $(SLICE_LEF)) && ) true

# -----------------------------------------------------------------------------
# Test logic levels on the macros
# -----------------------------------------------------------------------------

macro_count_plog_slice := 16
macro_count_plog       := 2

# Each level is checked even when the other fails
check-test-levels:
	status=0; \
	$(foreach level,$(CHECK_LEVELS),echo "== test logic levels: $(level), $(call check_netlist,$(level))"; \
	  python3 scripts/check_test_levels.py $(call check_netlist,$(level)) --macros $(macro_count_$(level)) \
	    --pending signoff/pending --key check_test_levels_$(level) \
	    $(if $(filter plog,$(level)),--block plog_slice=$(call check_netlist,plog_slice)) || status=1; ) \
	exit $$status

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

check-chains:
	python3 scripts/check_chains.py --slice $(call check_def,plog_slice) --top $(call check_def,plog)

$(CHK)/plog_slice/scan_chain_table.sv: FORCE
	mkdir -p $(@D)
	python3 scripts/scan_table.py $(call check_def,plog_slice) $@ --chains 16

$(CHK)/plog/scan_chain_table.sv: FORCE
	mkdir -p $(@D)
	python3 scripts/scan_table.py $(call check_def,plog) $@ --chains 72 \
	  --block plog_slice=$(call check_def,plog_slice)

# $(call run_bench,FOLDER,TOP,FILES,PASS_LINE)
define run_bench
	printf '%s\n' $(CHECK_MODELS) $3 > $1/$2.f
	$(call check_simulate,$1/$2.f,$2,$1/$2.log); status=$$?; \
	  grep -v "^chain" $1/$2.log | tail -4; \
	  [ $$status -eq 0 ] && grep -q "^$4" $1/$2.log
endef

sim-scan: sim-scan-slice sim-scan-top

sim-scan-slice: $(CHECK_CELLS) $(CHK)/plog_slice/scan_chain_table.sv
	$(call run_bench,$(CHK)/plog_slice,scan_slice_tb,$(call check_netlist,plog_slice) \
	  $(CHK)/plog_slice/scan_chain_table.sv tb/gate/scan_checker.sv tb/gate/scan_slice_tb.sv,SCAN PASS)

sim-scan-top: $(CHECK_CELLS) $(CHK)/plog/scan_chain_table.sv
	$(call run_bench,$(CHK)/plog,scan_top_tb,$(call check_netlist,plog_slice) $(call check_netlist,plog) \
	  $(CHK)/plog/scan_chain_table.sv tb/gate/scan_checker.sv tb/gate/scan_top_tb.sv,SCAN PASS)

# -----------------------------------------------------------------------------
# Unknown control outputs after reset
# -----------------------------------------------------------------------------

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$1.json'))['files']))")

sim-x: $(CHECK_CELLS)
	mkdir -p $(CHK)/plog_slice $(CHK)/plog
	$(call run_bench,$(CHK)/plog_slice,x_reset_slice_tb,$(call design_files,plog_slice) \
	  tb/gate/x_reset_slice_tb.sv,X RESET PASS)
	$(call run_bench,$(CHK)/plog,x_reset_top_tb,$(call design_files,plog) tb/gate/x_reset_top_tb.sv,X RESET PASS)

sim-x-gate: $(CHECK_CELLS)
	mkdir -p $(CHK)/gate_slice $(CHK)/gate_top
	$(call run_bench,$(CHK)/gate_slice,x_reset_slice_tb,rtl/plog_pkg.sv $(call check_netlist,plog_slice) \
	  tb/gate/x_reset_slice_tb.sv,X RESET PASS)
	$(call run_bench,$(CHK)/gate_top,x_reset_top_tb,rtl/plog_pkg.sv $(call check_netlist,plog_slice) \
	  $(call check_netlist,plog) tb/gate/x_reset_top_tb.sv,X RESET PASS)

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------

# Flat, with each level's extracted parasitics and the slice's at every copy
CLOCK_TOP_SPEF   ?= build/plog/$(call check_stage,plog).spef
CLOCK_SLICE_SPEF ?= build/plog_slice/$(call check_stage,plog_slice).spef

check-clock:
	mkdir -p $(CHK)/plog
	CLOCK_TOP=plog LEVEL=plog \
	CLOCK_NETLISTS="$(call check_netlist,plog) $(call check_netlist,plog_slice)" \
	CLOCK_SPEF=$(CLOCK_TOP_SPEF) \
	CLOCK_BLOCK_SPEFS="$(foreach index,0 1 2 3,u_slice$(index)=$(CLOCK_SLICE_SPEF))" \
	CLOCK_REPORT=$(CHK)/plog/clock_arrival.txt \
	  $(call check_openroad,scripts/clock_arrival.tcl,$(CHK)/plog/clock.log); status=$$?; \
	  grep -E "^(Design|Clock pins|PASS|FAIL|[0-9]+ passed)" $(CHK)/plog/clock.log; exit $$status

# The slice alone, with parasitics estimated from its DEF
check-clock-slice:
	mkdir -p $(CHK)/plog_slice
	CLOCK_TOP=plog_slice LEVEL=plog_slice CLOCK_DEF=$(call check_def,plog_slice) \
	CLOCK_REPORT=$(CHK)/plog_slice/clock_arrival.txt \
	  $(call check_openroad,scripts/clock_arrival.tcl,$(CHK)/plog_slice/clock.log); status=$$?; \
	  grep -E "^(Design|Clock pins|PASS|FAIL|[0-9]+ passed)" $(CHK)/plog_slice/clock.log; exit $$status

# -----------------------------------------------------------------------------
# Each check on its stored bad input
# -----------------------------------------------------------------------------

# Every check must fail here, and for the planted fault alone
check-bad: $(CHECK_CELLS) records-bad
	mkdir -p $(CHK)/bad
	python3 scripts/budget_table.py --sdc constraints/plog_slice_interfaces.sdc --flat tests/cases/flat_crossing_bad \
	  --commit bad --expect-failure
	python3 scripts/check_slvt.py tests/cases/slvt_over_cap/netlist.v --expect-failure
	python3 scripts/check_utilization.py tests/cases/utilization_off_start/floorplan.def \
	  --level plog_slice --stage floorplan --expect-failure
	python3 scripts/check_chains.py --slice tests/cases/chains_unbalanced/place.def \
	  --expect-failure plog_slice.spread
	python3 scripts/check_test_levels.py tests/cases/test_levels_doubled/netlist.v \
	  --expect-failure u_file.g_64x64.u_macro/wen_in
	CLOCK_TOP=plog_slice LEVEL=plog_slice CLOCK_NETLISTS=tests/cases/clock_skew_bad/netlist.v \
	CLOCK_SPEF=tests/cases/clock_skew_bad/parasitics.spef CLOCK_REPORT=$(CHK)/bad/clock_arrival.txt \
	CLOCK_EXPECT_FAILURE=clock.slice_skew \
	  $(call check_openroad,scripts/clock_arrival.tcl,$(CHK)/bad/clock.log); status=$$?; \
	  grep -E "^(PASS|FAIL)" $(CHK)/bad/clock.log; exit $$status
	python3 scripts/scan_table.py tests/cases/scan_enable_stuck/place.def $(CHK)/bad/scan_chain_table.sv --chains 16
	printf '%s\n' $(CHECK_MODELS) tests/cases/scan_enable_stuck/place.v $(CHK)/bad/scan_chain_table.sv \
	  tb/gate/scan_checker.sv tb/gate/scan_slice_tb.sv > $(CHK)/bad/scan.f
	! $(call check_simulate,$(CHK)/bad/scan.f,scan_slice_tb,$(CHK)/bad/scan.log)
	grep "SCAN FAIL" $(CHK)/bad/scan.log
	grep -q "SCAN MISMATCH chain 9 " $(CHK)/bad/scan.log
	! grep -q "SCAN MISMATCH chain \([0-8]\|1[0-5]\) " $(CHK)/bad/scan.log
	printf '%s\n' rtl/plog_pkg.sv tests/cases/x_after_reset/plog_slice.sv tb/gate/x_reset_slice_tb.sv > $(CHK)/bad/x.f
	! $(call check_simulate,$(CHK)/bad/x.f,x_reset_slice_tb,$(CHK)/bad/x.log)
	grep "X RESET FAIL" $(CHK)/bad/x.log
	grep -q "X RESET: st_ready unknown" $(CHK)/bad/x.log
	! grep "X RESET: " $(CHK)/bad/x.log | grep -qv "st_ready"
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=tests/cases/flat_missing/plog.v \
	  FLAT_SLICE_NETLIST=tests/cases/flat_missing/plog_slice.v FLAT_REPORT=$(CHK)/bad/flat.rpt \
	  $(call check_openroad,scripts/flat_timing.tcl,$(CHK)/bad/flat.log)
	grep -q "flat timing: cannot read tests/cases/flat_missing/plog.v" $(CHK)/bad/flat.log
	! python3 scripts/macro_views.py $(CHK)/bad/macro_views --views tests/cases/macro_views_missing > $(CHK)/bad/macro_views.log 2>&1
	grep -q "macro_views: cannot read tests/cases/macro_views_missing/fakeram7_64x256.lib" $(CHK)/bad/macro_views.log
	@echo "check-bad: every check failed on its bad input"

# -----------------------------------------------------------------------------
# Flat timing across the slice boundary
# -----------------------------------------------------------------------------

# Both levels' routed netlists, each slice's parasitics read at its instance,
# in every mode at the slow and fast corners
FLAT_MODES   := func mbist shift
FLAT_CORNERS := slow fast

flat-timing:
	mkdir -p $(CHK)/flat
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_TOP_NETLIST=$(call check_netlist,plog) FLAT_SLICE_NETLIST=$(call check_netlist,plog_slice) \
	  FLAT_TOP_SPEF=build/plog/$(call check_stage,plog).spef FLAT_SLICE_SPEF=build/plog_slice/views/plog_slice_$$corner.spef \
	  FLAT_REPORT=$(CHK)/flat/$${mode}_$$corner.rpt \
	    $(call check_openroad,scripts/flat_timing.tcl,$(CHK)/flat/$${mode}_$$corner.log) \
	    || { tail -5 $(CHK)/flat/$${mode}_$$corner.log; exit 1; }; \
	  tail -3 $(CHK)/flat/$${mode}_$$corner.rpt; \
	done; done
	python3 scripts/budget_table.py --sdc constraints/plog_slice_interfaces.sdc --flat $(CHK)/flat \
	  --commit $(LAYOUT_COMMIT)

# -----------------------------------------------------------------------------
# BIST record
# -----------------------------------------------------------------------------

.PHONY: bist-record chain-record records-bad

# The BIST bench's fault-free and fault runs on the RTL and on the routed
# netlists of both levels, and the block bench's BIST runs on the RTL.
# BIST_GATE_RUNS may name fewer netlist runs, which the record then lists
# as not run.
BIST_DIR       := $(CHK)/bist
BIST_RECORD    ?= runs/bist_record.rst
BIST_GATE_RUNS ?= clean fault1 fault2 fault3
BIST_TIMEOUT   ?= 1800
# The checkout's commit, marked -dirty when it holds changes not yet committed
LAYOUT_COMMIT  ?= $(shell git describe --always --dirty --abbrev=7)

# One run, its exit code and seconds beside the log:
# $(call bist_run,FOLDER,TOP,RUN,PLUSARGS)
define bist_run
start=$$(date +%s); \
timeout $(BIST_TIMEOUT) $(call check_simulate_run,$1/$2.f,$2,$1/$3.log,$4); \
echo "$$? $$(( $$(date +%s) - start ))" > $1/$3.status; \
echo "$1/$3: exit $$(cat $1/$3.status)"
endef

# The fault paths hold brackets, so globbing is off in the loops
bist-record: $(CHECK_CELLS)
	rm -rf $(BIST_DIR)
	mkdir -p $(BIST_DIR)/rtl $(BIST_DIR)/gate $(BIST_DIR)/bench
	printf '%s\n' $(CHECK_MODELS) $(call design_files,plog) tb/gate/bist_top_tb.sv > $(BIST_DIR)/rtl/bist_top_tb.f
	printf '%s\n' $(CHECK_MODELS) rtl/plog_pkg.sv $(call check_netlist,plog_slice) $(call check_netlist,plog) \
	  tb/gate/bist_top_tb.sv > $(BIST_DIR)/gate/bist_top_tb.f
	printf '%s\n' $(addprefix -v ,$(KIT_CELLS)) $(call design_files,plog) $(bench_files) > $(BIST_DIR)/bench/$(bench_top).f
	set -f; python3 scripts/bist_record.py runs designs/plog.json | while read -r run plusargs; do \
	  $(call bist_run,$(BIST_DIR)/rtl,bist_top_tb,$$run,$$plusargs); \
	  if [[ " $(BIST_GATE_RUNS) " == *" $$run "* ]]; then \
	    $(call bist_run,$(BIST_DIR)/gate,bist_top_tb,$$run,$$plusargs); \
	  fi; \
	done
	set -f; python3 scripts/bist_record.py runs designs/plog.json --bench | while read -r run plusargs; do \
	  $(call bist_run,$(BIST_DIR)/bench,$(bench_top),$$run,$$plusargs +period_ns=$(PERIOD_NS)); \
	done
	python3 scripts/bist_record.py write designs/plog.json --logs $(BIST_DIR) --bench \
	  --gate-runs "$(BIST_GATE_RUNS)" --slice-netlist $(call check_netlist,plog_slice) \
	  --top-netlist $(call check_netlist,plog) --commit $(LAYOUT_COMMIT) --out $(BIST_RECORD)

# -----------------------------------------------------------------------------
# Chain record
# -----------------------------------------------------------------------------

CHAIN_RECORD ?= runs/chain_record.rst

chain-record:
	python3 scripts/chain_record.py --slice $(call check_def,plog_slice) --top $(call check_def,plog) \
	  --commit $(LAYOUT_COMMIT) --out $(CHAIN_RECORD)

# -----------------------------------------------------------------------------
# Each record's check on its stored bad input
# -----------------------------------------------------------------------------

records-bad:
	python3 scripts/bist_record.py write designs/plog.json --logs tests/cases/bist_fail_bit_clear \
	  --expect-failure rtl.fault2.fail_bits
	python3 scripts/chain_record.py --slice tests/cases/chain_cut/place.def --expect-failure plog_slice.trace
	@echo "records-bad: every record check failed on its bad input"

# -----------------------------------------------------------------------------
# Slice port budgets against flat timing
# -----------------------------------------------------------------------------

.PHONY: budget-table

budget-table:
	python3 scripts/budget_table.py --sdc constraints/plog_slice_interfaces.sdc --flat $(CHK)/flat \
	  --commit $(LAYOUT_COMMIT) --out doc/port_budgets.rst

# -----------------------------------------------------------------------------
# Placement picture of the README
# -----------------------------------------------------------------------------

.PHONY: picture

PICTURE_LEFS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(foreach master,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

picture:
	$(or $(PYTHON_EXE),python3) scripts/block_picture.py --top $(call check_def,plog) --slice $(call check_def,plog_slice) \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --out runs/plog_block.png

