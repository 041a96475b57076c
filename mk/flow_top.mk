# ============================================================================
# flow_top.mk : top flow from synthesis to GDS
# ============================================================================

TOP_BUILD   ?= $(BUILD)/ddu_top
# Thread counts, pinned to those that made the present databases, since a
# stage repeats exactly only at the thread count that made it: synthesis to
# detailed route at 10 (runs top-18 and top-19), the ECO rounds and the
# final stage at 12 (runs top-21 and top-22). Whether another count changes
# a stage's result has not been tried.
TOP_THREADS     ?= 10
TOP_ECO_THREADS ?= 12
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
$(call top_stamp,floorplan,$(TOP_BUILD)/synth.stamp flow/ddu_top/floorplan.tcl flow/ddu_top/pin_bands.tcl $(TOP_COMMON) $(TOP_SLICE_LEF),$(notdir $(TOP_SLICE_LEF)))
$(call top_stamp,pdn,$(TOP_BUILD)/floorplan.stamp flow/ddu_top/pdn.tcl $(TOP_COMMON))
$(call top_stamp,place,$(TOP_BUILD)/pdn.stamp flow/ddu_top/place.tcl flow/ddu_top/pin_bands.tcl flow/ddu_top/fanout_tree.tcl flow/ddu_top/route_layers.tcl flow/common/scan.tcl $(TOP_COMMON),$(TOP_DENSITY) $(TOP_DONT_USE))
$(call top_stamp,report,$(TOP_BUILD)/place.stamp flow/ddu_top/report.tcl flow/ddu_top/picture.py $(TOP_COMMON))

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

# ORFS judges by file dates, so its work folder starts empty on every rerun
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS) && mkdir -p $(TOP_BUILD)/logs
	set -o pipefail; unset MAKEFLAGS MFLAGS MAKELEVEL; $(TOP_TIME) \
	  $(ORFS_MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/ddu_top/config.mk) \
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
                    "orientations {'R0': 4}" 'in_valid at y' 'VDD M6 straps do not map onto themselves under MX' 'utilization 29.4%, outside the band 50.2 to 54.2%' 'settings.mk:3 routes up to M8, above M6' \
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

# ----------------------------------------------------------------------------
# Clock tree, routing and stream-out
# ----------------------------------------------------------------------------

.PHONY: top-cts top-trunk top-hold top-grt top-route top-eco top-eco2 top-eco3 top-final top-gds

top-cts:   $(TOP_BUILD)/cts.odb
top-trunk: $(TOP_BUILD)/trunk.odb
top-hold:  $(TOP_BUILD)/hold.odb
top-grt:   $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb
top-eco:   $(TOP_BUILD)/eco.odb
top-eco2:  $(TOP_BUILD)/eco2.odb
top-eco3:  $(TOP_BUILD)/eco3.odb
top-final: $(TOP_BUILD)/final.odb
top-gds:   $(TOP_BUILD)/final.gds

TOP_ROUTE_COMMON := flow/ddu_top/route_layers.tcl $(TOP_COMMON)

$(call top_stamp,cts,$(TOP_BUILD)/place.stamp flow/ddu_top/cts.tcl flow/ddu_top/clock_repeat.tcl flow/ddu_top/wire_split.tcl flow/common/clock_balance.tcl $(TOP_ROUTE_COMMON))
$(call top_stamp,trunk,$(TOP_BUILD)/cts.stamp flow/ddu_top/trunk.tcl $(TOP_ROUTE_COMMON))
$(call top_stamp,hold,$(TOP_BUILD)/trunk.stamp flow/ddu_top/hold.tcl flow/ddu_top/hold_cells.tcl $(TOP_ROUTE_COMMON))
$(call top_stamp,grt,$(TOP_BUILD)/hold.stamp flow/ddu_top/global_route.tcl flow/ddu_top/hold_cells.tcl $(TOP_ROUTE_COMMON))
$(call top_stamp,route,$(TOP_BUILD)/grt.stamp flow/ddu_top/route.tcl $(TOP_ROUTE_COMMON))
# ECO route: the changed nets and the nets that end on a router worker's
# edge inside a pin (incremental), or every net from its guides (full)
TOP_ECO_ROUTE   ?= incremental
TOP_ECO_SCRIPTS := flow/ddu_top/eco.tcl flow/ddu_top/eco_hold.tcl flow/ddu_top/eco_route.tcl flow/ddu_top/spef_rename.py flow/ddu_top/tie_split.tcl flow/ddu_top/wire_split.tcl flow/ddu_top/hold_cells.tcl
$(call top_stamp,eco,$(TOP_BUILD)/route.stamp $(TOP_ECO_SCRIPTS) $(TOP_ROUTE_COMMON),$(TOP_ECO_ROUTE))
$(call top_stamp,eco2,$(TOP_BUILD)/eco.stamp $(TOP_ECO_SCRIPTS) $(TOP_ROUTE_COMMON),$(TOP_ECO_ROUTE))
$(call top_stamp,eco3,$(TOP_BUILD)/eco2.stamp flow/ddu_top/eco_last.tcl $(TOP_ECO_SCRIPTS) $(TOP_ROUTE_COMMON),$(TOP_ECO_ROUTE))
# The final stage takes the last ECO round named. Each round reads the
# one before it on its routed wires: run top-19's single round read +31.5
# ps on its estimates and -31.1 ps routed. The third round keeps the wires
# of long wide nets (eco_last.tcl): run top-21's second round read +40.2 ps
# on its estimates and -1.8 ps routed, behind a key net laid again on M2.
TOP_ECO_LAST    ?= eco3
$(call top_stamp,final,$(TOP_BUILD)/$(TOP_ECO_LAST).stamp flow/ddu_top/final.tcl $(TOP_COMMON),$(TOP_ECO_LAST))
$(call top_stamp,gds,$(TOP_BUILD)/final.stamp flow/ddu_top/stream.py $(TOP_SLICE_BUILD)/final.stamp)

define top_stage
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp $(TOP_BUILD)/$(2).odb
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	set -o pipefail; $(TOP_TIME) $(4) env $(TOP_ENV) openroad -no_splash -no_init \
	  -threads $(if $(filter eco eco2 eco3 final,$(1)),$(TOP_ECO_THREADS),$(TOP_THREADS)) -exit \
	  flow/ddu_top/$(3) 2>&1 | tee $(TOP_BUILD)/logs/$(1).log
endef

$(eval $(call top_stage,cts,place,cts.tcl))
$(eval $(call top_stage,trunk,cts,trunk.tcl))
$(eval $(call top_stage,hold,trunk,hold.tcl))
$(eval $(call top_stage,grt,hold,global_route.tcl))
$(eval $(call top_stage,route,grt,route.tcl))
# ECO rounds, each on the extracted wires of the stage before it, so each
# sees the last one's buffers and resized cells on their routed wires. On
# run top-17's first round the repair moved the paths behind the slices'
# in_ready only from -30.2 to -26.6 ps (design review, F9).
$(eval $(call top_stage,eco,route,eco.tcl,env TOP_ECO_FROM=route TOP_ECO_TO=eco TOP_ECO_ROUTE=$(TOP_ECO_ROUTE)))
$(eval $(call top_stage,eco2,eco,eco.tcl,env TOP_ECO_FROM=eco TOP_ECO_TO=eco2 TOP_ECO_ROUTE=$(TOP_ECO_ROUTE)))
$(eval $(call top_stage,eco3,eco2,eco_last.tcl,env TOP_ECO_FROM=eco2 TOP_ECO_TO=eco3 TOP_ECO_ROUTE=$(TOP_ECO_ROUTE)))
$(eval $(call top_stage,final,$(TOP_ECO_LAST),final.tcl,env TOP_FINAL_FROM=$(TOP_ECO_LAST)))

# Stream-out by KLayout, with the slice's GDS in each of its eight places
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.odb $(TOP_SLICE_BUILD)/final.gds
	set -o pipefail; $(TOP_TIME) $(TOP_PYTHON) flow/ddu_top/stream.py $(TOP_BUILD)/final.def $@ \
	  --slice-lef $(TOP_SLICE_LEF) --slice-gds $(TOP_SLICE_BUILD)/final.gds 2>&1 | tee $(TOP_BUILD)/logs/stream.log

# ----------------------------------------------------------------------------
# Stage reports after placement
# ----------------------------------------------------------------------------

# Hold at the fast corner and setup, clocks and area at the slow one, each
# in its own session with the stage's parasitics; the final stage adds the
# layout picture
define top_report
$(call top_stamp,report_$(1),$(TOP_BUILD)/$(1).stamp flow/ddu_top/report.tcl flow/ddu_top/picture.py $(TOP_COMMON))
$(TOP_BUILD)/reports/$(1).metrics: $(TOP_BUILD)/report_$(1).stamp $(TOP_BUILD)/$(1).odb
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	set -o pipefail; for corner in FF SS; do \
	  env TOP_STAGE=$(1) TOP_REPORT_CORNER=$$$$corner $(TOP_OPENROAD) flow/ddu_top/report.tcl \
	    2>&1 | tee $(TOP_BUILD)/logs/report_$(1)_$$$$corner.log || exit 1; done
	if [ $(1) = final ]; then \
	  $(TOP_PYTHON) flow/ddu_top/picture.py $(TOP_BUILD)/final.def $(TOP_BUILD)/reports/final.png \
	    --lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(CHECK_KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF) \
	    --width 900 && \
	  convert $(TOP_BUILD)/reports/final.png -colors 64 $(TOP_BUILD)/reports/final.small.png; fi
endef

$(foreach stage,cts trunk hold grt route eco eco2 eco3 final,$(eval $(call top_report,$(stage))))

.PHONY: top-report-cts top-report-trunk top-report-hold top-report-grt top-report-route top-report-eco top-report-eco2 top-report-eco3 top-report-final
top-report-cts:   $(TOP_BUILD)/reports/cts.metrics
top-report-trunk: $(TOP_BUILD)/reports/trunk.metrics
top-report-hold:  $(TOP_BUILD)/reports/hold.metrics
top-report-grt:   $(TOP_BUILD)/reports/grt.metrics
top-report-route: $(TOP_BUILD)/reports/route.metrics
top-report-eco:   $(TOP_BUILD)/reports/eco.metrics
top-report-eco2:  $(TOP_BUILD)/reports/eco2.metrics
top-report-eco3:  $(TOP_BUILD)/reports/eco3.metrics
top-report-final: $(TOP_BUILD)/reports/final.metrics
