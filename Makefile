# Cheongju-TDI build and check targets

PYTHON ?= python3
SIGNOFF ?= signoff
# cores of each signoff run (by default the machine's)
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
NUM_CORES ?= 4

export NUM_CORES

.PHONY: all model model-test cases cases-check bench early ci ci-function ci-slice-function ci-top-function clean

all: slice-place top-place

# reference model and its cases
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

# Murphi models of the bank ordering rules (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	model/murphi/run

# testbench and configuration checks of both levels
bench:
	$(SIGNOFF) run signoff/tdi_slice.toml --only lock,design,bench,mutants --out build/signoff-bench/tdi_slice
	$(SIGNOFF) run signoff/tdi_top.toml --only lock,design,bench,mutants --out build/signoff-bench/tdi_top

# regenerated cases must equal the committed ones
cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r -q build/cases-check tests/cases --exclude='floorplan_*' --exclude='checks*'

# constraints and taps before routing, on the placed slice and the synthesized top
# The top is synthesized in its own folder against views of the placed slice, so that the
# early checks need no routed slice and leave the full flow's top untouched.
EARLY_VIEWS = build/ci/slice_views
EARLY_TOP = build/ci/tdi_top

.PHONY: slice-views-place early-slice early-top
slice-views-place: slice-place
	mkdir -p $(EARLY_VIEWS)
	pids=""; \
	for corner in slow typical fast; do \
		$(SLICE_ORFS) NUM_CORES=1 run RUN_SCRIPT=$(SLICE_SCRIPTS)/abstract_place.tcl RUN_LOG_NAME_STEM=abstract_place_$$corner \
			SLICE_ABSTRACT_CORNER=$$corner SLICE_ABSTRACT_DB=$(SLICE_BUILD)/place.odb \
			SLICE_ABSTRACT_DIR=$(CURDIR)/$(EARLY_VIEWS) > /dev/null & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done

early: early-slice early-top

early-slice: slice-place
	$(SIGNOFF) run signoff/tdi_slice.toml $(SIGNOFF_JOBS) --early build/tdi_slice/place.odb --out build/signoff-early/tdi_slice

early-top: slice-views-place
	$(MAKE) top-synth TOP_BUILD=$(EARLY_TOP) TOP_SLICE_ABSTRACT= SLICE_VIEWS=$(CURDIR)/$(EARLY_VIEWS) \
		TOP_SLICE_VIEWS="$(addprefix $(EARLY_VIEWS)/,tdi_slice.lef tdi_slice_slow.lib tdi_slice_fast.lib)"
	$(SIGNOFF) run signoff/tdi_top.toml $(SIGNOFF_JOBS) --early $(EARLY_TOP)/synth.v -D slice_views=$(EARLY_VIEWS) --out build/signoff-early/tdi_top

# The README's test command. The bench, coverage and mutants of both levels run beside the
# slice's flow, and the floorplan checks and both early runs start once the slice is placed.
# Every piece runs even when another has failed, and the command fails at the end if any did.
# CI takes 12 of the machine's 15 threads, first for the slice's flow and the two function
# runs, then for the two early runs. The slice stays at four threads: in one run six gave
# the same placement database at nearly twice the processor time on a loaded machine.
CI_SLICE_CORES ?= 4
CI_TOP_FUNCTION_CORES ?= 5
CI_SLICE_FUNCTION_CORES ?= 3
CI_EARLY_CORES ?= 5

# The flows' own makes run serially and stop at the first error, because ORFS takes the
# goals of one call (do-yosys and do-1_synth, for one) as independent. Under the job server
# they ran side by side once a function run had ended, and synthesis failed.
CI_MAKE = $(MAKE) -j1 -S SLICE_CORES=$(CI_SLICE_CORES) SIGNOFF_CORES=$(CI_EARLY_CORES)

ci-slice-function:
	$(SIGNOFF) run signoff/tdi_slice.toml -j $(CI_SLICE_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/ci/tdi_slice

ci-top-function:
	$(SIGNOFF) run signoff/tdi_top.toml -j $(CI_TOP_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/ci/tdi_top

ci-function: ci-slice-function ci-top-function

.PHONY: ci-place ci-floorplan ci-floorplan-selftest ci-early-slice ci-early-top

ci-place:
	$(CI_MAKE) slice-place

ci-floorplan: ci-place
	$(CI_MAKE) check-floorplan

ci-floorplan-selftest: ci-place
	$(CI_MAKE) check-floorplan-selftest

ci-early-slice: ci-place
	$(CI_MAKE) early-slice

ci-early-top: ci-place
	$(CI_MAKE) early-top

ci:
	$(MAKE) -k -j7 model-test ci-slice-function ci-top-function \
		ci-floorplan ci-floorplan-selftest ci-early-slice ci-early-top

include $(wildcard flow/*.mk)

# Full sign-off from the committed files: both levels to GDS, the command on each level,
# and the project's own checks on the final netlists. Every step runs, and the target
# fails at the end if any of them failed (an open sign-off verdict exits 0). The slice's
# sign-off runs beside the top's flow, which needs only the slice's views, and its output
# goes to build/signoff/tdi_slice.log until both have ended. The project's checks read the
# flows' own final files (flow/checks_inputs.mk), so they run beside the top's sign-off,
# with their output in build/checks/signoff-checks.log until both have ended. Thread
# counts are pinned, so that runs on one machine compare. Each project check is its own
# step, because a failing prerequisite of checks-timing stopped the three after it in the
# first release run.
.PHONY: signoff signoff-slice signoff-top signoff-checks
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_SLICE_JOBS ?= 5
SIGNOFF_TOP_JOBS ?= 8

signoff-slice: slice-abstract
	$(SIGNOFF) run signoff/tdi_slice.toml -j $(SIGNOFF_SLICE_JOBS) --out build/signoff/tdi_slice

signoff-top: top-final
	$(SIGNOFF) run signoff/tdi_top.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/tdi_top

signoff-checks:
	status=0; \
	for target in scan-chains scan-shift bist-mux xprop flat-timing utilization vt-share idle-power \
		checks-scan-selftest checks-timing-selftest; do \
		$(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

signoff:
	start=$$(date +%s); status=0; \
	$(MAKE) -j1 slice-abstract || { echo "signoff: slice-abstract failed"; status=1; }; \
	mkdir -p build/signoff; \
	$(MAKE) -j1 signoff-slice > build/signoff/tdi_slice.log 2>&1 & slice=$$!; \
	$(MAKE) -j1 top-final TOP_NUM_CORES=$(SIGNOFF_TOP_CORES) || { echo "signoff: top-final failed"; status=1; }; \
	wait $$slice || { echo "signoff: signoff-slice failed"; status=1; }; \
	cat build/signoff/tdi_slice.log; \
	mkdir -p build/checks; \
	$(MAKE) -j1 signoff-checks > build/checks/signoff-checks.log 2>&1 & checks=$$!; \
	$(MAKE) -j1 signoff-top TOP_NUM_CORES=$(SIGNOFF_TOP_CORES) || { echo "signoff: signoff-top failed"; status=1; }; \
	wait $$checks || { echo "signoff: signoff-checks failed"; status=1; }; \
	cat build/checks/signoff-checks.log; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean:
	rm -rf build/*

# layout pictures of the placed levels, committed under runs/
PIC_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: pictures
pictures: slice-place top-place
	PIC_DB=build/tdi_slice/place.odb PIC_DEF=build/tdi_slice/place.def openroad -no_splash -exit scripts/write_def.tcl
	PLATFORM_DIR=$(PIC_PLATFORM) PIC_DEF=build/tdi_slice/place.def PIC_PNG=runs/tdi_slice_place.png \
		PIC_LEFS="$(PIC_PLATFORM)/lef/fakeram_256x64.lef" klayout -zz -r scripts/layout_picture.py
	PIC_DB=build/tdi_top/place.odb PIC_DEF=build/tdi_top/place.def openroad -no_splash -exit scripts/write_def.tcl
	PLATFORM_DIR=$(PIC_PLATFORM) PIC_DEF=build/tdi_top/place.def PIC_PNG=runs/tdi_top_place.png \
		PIC_LEFS="$(PIC_PLATFORM)/lef/fakeram7_256x34.lef $(CURDIR)/build/tdi_slice/tdi_slice.lef" klayout -zz -r scripts/layout_picture.py
