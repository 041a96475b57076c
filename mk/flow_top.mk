# ============================================================================
# flow_top.mk : top flow from synthesis to placement
# ============================================================================

TOP_BUILD   := $(BUILD)/ddu_top
TOP_THREADS ?= 4
FLOW_HOME   ?= /opt/orfs/flow

# The platform's list plus DFFHQx4, which has no scan twin
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_DENSITY  ?= 0.65

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

# The slice flow's abstract and Liberty once they exist; until then an
# abstract of the slice's floorplan, with no timing view
TOP_SLICE_BUILD     := $(BUILD)/ddu_slice
TOP_SLICE_LEF_BUILT := $(TOP_SLICE_BUILD)/ddu_slice.lef
TOP_SLICE_LEF       := $(if $(wildcard $(TOP_SLICE_LEF_BUILT)),$(TOP_SLICE_LEF_BUILT),$(TOP_BUILD)/ddu_slice.abstract.lef)
TOP_SLICE_LIB_SS    := $(TOP_SLICE_BUILD)/ddu_slice_slow.lib
TOP_SLICE_LIB_FF    := $(TOP_SLICE_BUILD)/ddu_slice_fast.lib
TOP_SLICE_VIEWS     := $(wildcard $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF))

TOP_ORFS     := $(abspath $(TOP_BUILD)/orfs)
TOP_ENV      := FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) TOP_DENSITY=$(TOP_DENSITY) \
                DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_LEF=$(TOP_SLICE_LEF) \
                SLICE_LIB_SS=$(TOP_SLICE_LIB_SS) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF)
TOP_OPENROAD := env $(TOP_ENV) openroad -no_splash -no_init -threads $(TOP_THREADS) -exit
TOP_TIME     := /usr/bin/time -f 'elapsed %e s, max resident %M kB'
TOP_PYTHON   := $(or $(PYTHON_EXE),python3)

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-route-estimate top-bumps top-sources

top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-place:     $(TOP_BUILD)/place.odb
top-report:    $(TOP_BUILD)/reports/place.metrics

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a file's
# date: each stamp holds a hash of the inputs and settings and is rewritten
# only when that hash differs. Each stamp hashes the one before it.
top_stamp = $(shell mkdir -p $(TOP_BUILD) && \
  hash=$$({ cat $(2) 2>/dev/null; echo '$(3)'; } | sha256sum | cut -c1-64) && \
  { [ "$$(cat $(TOP_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ] || echo $$hash > $(TOP_BUILD)/$(1).stamp; })

TOP_RTL    := $(addprefix rtl/,$(shell grep -o '[a-z_0-9]*\.sv' flow/ddu_top/config.mk))
TOP_COMMON := flow/common/views.tcl flow/common/checks.tcl flow/ddu_top/slice_views.tcl \
              constraints/ddu_top.func.sdc $(TOP_SLICE_VIEWS)

$(call top_stamp,synth,flow/ddu_top/config.mk flow/ddu_top/synth_canonicalize.tcl $(TOP_RTL),$(TOP_DONT_USE))
$(call top_stamp,abstract,$(TOP_SLICE_BUILD)/pdn.stamp flow/ddu_top/slice_abstract.tcl)
$(call top_stamp,floorplan,$(TOP_BUILD)/synth.stamp flow/ddu_top/floorplan.tcl $(TOP_COMMON) $(TOP_SLICE_LEF),$(TOP_SLICE_LEF))
$(call top_stamp,pdn,$(TOP_BUILD)/floorplan.stamp flow/ddu_top/pdn.tcl $(TOP_COMMON))
$(call top_stamp,place,$(TOP_BUILD)/pdn.stamp flow/ddu_top/place.tcl flow/ddu_top/route_layers.tcl flow/common/scan.tcl $(TOP_COMMON),$(TOP_DENSITY) $(TOP_DONT_USE))
$(call top_stamp,report,$(TOP_BUILD)/place.stamp flow/ddu_top/report.tcl flow/ddu_top/picture.py $(TOP_COMMON))

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

# ORFS judges by file dates, so its work folder starts empty on every rerun
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS) && mkdir -p $(TOP_BUILD)/logs
	set -o pipefail; unset MAKEFLAGS MFLAGS MAKELEVEL; $(TOP_TIME) \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/ddu_top/config.mk) \
	    WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	    $(TOP_ORFS)/results/asap7/ddu_top/base/1_2_yosys.v 2>&1 | tee $(TOP_BUILD)/logs/synth.log
	cp $(TOP_ORFS)/results/asap7/ddu_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/ddu_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Own stages (OpenROAD)
# ----------------------------------------------------------------------------

# The slice's own rules rebuild its database; this rule only reads it
$(TOP_BUILD)/ddu_slice.abstract.lef: $(TOP_BUILD)/abstract.stamp
	mkdir -p $(TOP_BUILD)/logs
	set -o pipefail; SLICE_FLOORPLAN=$(TOP_SLICE_BUILD)/pdn.odb SLICE_ABSTRACT=$@ \
	  openroad -no_splash -no_init -threads $(TOP_THREADS) -exit flow/ddu_top/slice_abstract.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/abstract.log

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF)
	set -o pipefail; $(TOP_TIME) $(TOP_OPENROAD) flow/ddu_top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp $(TOP_BUILD)/floorplan.odb
	set -o pipefail; $(TOP_TIME) $(TOP_OPENROAD) flow/ddu_top/pdn.tcl 2>&1 | tee $(TOP_BUILD)/logs/pdn.log

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/pdn.odb
	set -o pipefail; $(TOP_TIME) $(TOP_OPENROAD) flow/ddu_top/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/place.log

$(TOP_BUILD)/reports/place.metrics: $(TOP_BUILD)/report.stamp $(TOP_BUILD)/place.odb
	mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; TOP_STAGE=place $(TOP_OPENROAD) flow/ddu_top/report.tcl 2>&1 | tee $(TOP_BUILD)/logs/report.log
	$(TOP_PYTHON) flow/ddu_top/picture.py $(TOP_BUILD)/reports/place.def $(TOP_BUILD)/reports/place.png \
	  --lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF)

# A global route estimate of the placed top, for congestion; nothing is kept
top-route-estimate: $(TOP_BUILD)/place.odb
	mkdir -p $(TOP_BUILD)/reports
	set -o pipefail; $(TOP_OPENROAD) flow/ddu_top/route_estimate.tcl 2>&1 | tee $(TOP_BUILD)/logs/route_estimate.log

# ----------------------------------------------------------------------------
# Bumps and supply sources
# ----------------------------------------------------------------------------

# Both files are committed. These targets rewrite them from the slice's side
# and the top's grid, and git shows any change.
top-bumps: $(TOP_SLICE_LEF)
	python3 flow/ddu_top/bumps.py --slice-lef $(TOP_SLICE_LEF) -o flow/ddu_top/bumps.csv

top-sources: $(TOP_BUILD)/pdn.odb
	openroad -no_splash -no_init -threads 1 -python -exit flow/ddu_top/power_sources.py \
	  $(TOP_BUILD)/pdn.odb flow/ddu_top/bumps.csv flow/ddu_top/power_sources.toml

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN := openroad -no_splash -no_init -threads 1 -python -exit flow/check_floorplan.py
CHECK_KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: check-floorplan check-floorplan-ci check-floorplan-bad

check-floorplan: $(TOP_BUILD)/place.odb $(TOP_SLICE_BUILD)/place.odb
	$(CHECK_FLOORPLAN) --top $(TOP_BUILD)/place.odb --slice $(TOP_SLICE_BUILD)/place.odb \
	  --top-settings flow/ddu_top/config.mk $(wildcard flow/ddu_top/*.tcl) \
	  --slice-settings flow/ddu_slice/config.mk $(wildcard flow/ddu_slice/*.tcl) \
	  --bumps flow/ddu_top/bumps.csv

# For CI: the slice through global placement and the top's floorplan with
# its grid, whose chains are stitched only at placement
check-floorplan-ci: $(TOP_BUILD)/pdn.odb $(TOP_SLICE_BUILD)/gpl.odb
	$(CHECK_FLOORPLAN) --top $(TOP_BUILD)/pdn.odb --slice $(TOP_SLICE_BUILD)/gpl.odb --top-floorplan \
	  --top-settings flow/ddu_top/config.mk $(wildcard flow/ddu_top/*.tcl) \
	  --slice-settings flow/ddu_slice/config.mk $(wildcard flow/ddu_slice/*.tcl) \
	  --bumps flow/ddu_top/bumps.csv

# The check must fail on the planted faults of tests/cases/floorplan_bad, and
# name each of them; this target passes only then.
CHECK_BAD        := tests/cases/floorplan_bad
CHECK_BAD_FAULTS := 'u_slice_4 is R0, planned MX' 'u_slice_3 at x 490.600' 'u_slice_2 to u_slice_3: 12.520' \
                    'cell u_monitor_buffer lies in the keep-out' 'no hard placement blockage' \
                    's_axis_tvalid at (99.98, 0.00), not on the west edge' \
                    "orientations {'R0': 4}" 'in_valid at y' 'utilization 29.4%, outside the band 48.2 to 56.2%' 'settings.mk:3 routes up to M8, above M6' \
                    'settings.mk:3 routes up to M8, above M7'

check-floorplan-bad:
	@out=$$($(CHECK_FLOORPLAN) --top $(CHECK_BAD)/ddu_top.def --slice $(CHECK_BAD)/ddu_slice.def \
	    --lef $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	          $(CHECK_KIT_LEF)/fakeram_256x128.lef $(CHECK_BAD)/ddu_slice.lef \
	    --top-settings $(CHECK_BAD)/settings.mk --slice-settings $(CHECK_BAD)/settings.mk 2>&1); status=$$?; \
	  echo "$$out" | grep -E '^(pass|FAIL|skip|        |check_floorplan)'; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-bad: the check exited with $$status, expected 1"; exit 1; fi; \
	  for fault in $(CHECK_BAD_FAULTS); do \
	    echo "$$out" | grep -qF -- "$$fault" || { echo "check-floorplan-bad: not reported: $$fault"; exit 1; }; \
	  done; \
	  echo "check-floorplan-bad: every planted fault reported"
