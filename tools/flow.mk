# -----------------------------------------------------------------------------
# flow.mk: command lines of gatesyn, laypnr, poppy and eqcheck
# -----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,LEVEL)
synthesize = LEVEL=$1 BUILD=build/$1 THREADS=$(THREADS) SLICE_LIB=$(SLICE_LIB) \
  gatesyn tools/synth.tcl

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call lay_out,LEVEL,STAGE)
lay_out = LEVEL=$1 BUILD=build/$1 THREADS=$(THREADS) \
  laypnr -threads $(THREADS) -exit flow/$1/$2.tcl

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# One run of the bench in four states, with the kit's cell models and no
# specify blocks: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = poppy sim --timescale 1ns/1ps -nospecify -f $1 --top $2 --seed $3 --threads $(THREADS) $4

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Reference of the RTL without its scan outputs, then the job and the proof:
# $(call prove,LEVEL,NETLIST)
define prove
rm -rf build/$1/equiv
mkdir -p build/$1/equiv/in
gatesyn ref --top $1 $$(sed 's/^/--lib /' build/$1/synth/libs.txt) \
  $(if $(filter plog,$1),--blackbox plog_slice) --remove-port scan_out --threads $(THREADS) \
  --findings build/$1/equiv/ref.findings -o build/$1/equiv/in/ref.v $(rtl_$1) \
  > build/$1/equiv/ref.log 2>&1
THREADS=$(THREADS) tclsh tools/equiv_job.tcl $1 $2 build/$1/equiv
cd $$(realpath build/$1/equiv) && eqcheck --config job.yaml > run.log 2>&1; \
  status=$$?; tail -5 run.log; exit $$status
endef
