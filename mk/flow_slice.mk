# ============================================================================
# flow_slice.mk : slice flow from synthesis to GDS and views
# ============================================================================

SLICE_BUILD   := $(BUILD)/ddu_slice
SLICE_THREADS ?= 8
FLOW_HOME     ?= /opt/orfs/flow

# Side (um, 484 rows) and global placement density
SLICE_SIDE    ?= 130.68
SLICE_DENSITY ?= 0.60

# The platform's list plus DFFHQx4, which has no scan twin
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS     := $(abspath $(SLICE_BUILD)/orfs)
SLICE_ENV      := FLOW_HOME=$(FLOW_HOME) SLICE_BUILD=$(SLICE_BUILD) SLICE_SIDE=$(SLICE_SIDE) \
                  SLICE_DENSITY=$(SLICE_DENSITY) DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_OPENROAD := $(SLICE_ENV) openroad -no_splash -no_init -threads $(SLICE_THREADS) -exit
SLICE_TIME     := /usr/bin/time -f 'elapsed %e s, max resident %M kB'

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-place slice-report

slice-synth:     $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn:       $(SLICE_BUILD)/pdn.odb
slice-scan:      $(SLICE_BUILD)/scan.odb
slice-gpl:       $(SLICE_BUILD)/gpl.odb
slice-place:     $(SLICE_BUILD)/place.odb
slice-report:    $(SLICE_BUILD)/reports/place.metrics

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a file's
# date: each stamp holds a hash of the inputs and the settings, and is
# rewritten only when that hash differs. Each stamp also hashes the one
# before it, so a change reruns every later stage.
slice_stamp = $(shell mkdir -p $(SLICE_BUILD) && \
  hash=$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64) && \
  { [ "$$(cat $(SLICE_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ] || echo $$hash > $(SLICE_BUILD)/$(1).stamp; })

SLICE_RTL    := $(addprefix rtl/,$(shell grep -o '[a-z_0-9]*\.sv' flow/ddu_slice/config.mk))
SLICE_COMMON := flow/common/views.tcl flow/common/checks.tcl constraints/ddu_slice.func.sdc

$(call slice_stamp,synth,flow/ddu_slice/config.mk $(SLICE_RTL),$(SLICE_DONT_USE))
$(call slice_stamp,floorplan,$(SLICE_BUILD)/synth.stamp flow/ddu_slice/floorplan.tcl $(SLICE_COMMON),$(SLICE_SIDE))
$(call slice_stamp,pdn,$(SLICE_BUILD)/floorplan.stamp flow/ddu_slice/pdn.tcl $(SLICE_COMMON))
$(call slice_stamp,scan,$(SLICE_BUILD)/pdn.stamp flow/ddu_slice/scan.tcl flow/common/scan.tcl $(SLICE_COMMON))
$(call slice_stamp,gpl,$(SLICE_BUILD)/scan.stamp flow/ddu_slice/global_place.tcl flow/common/scan.tcl $(SLICE_COMMON),$(SLICE_DENSITY) $(SLICE_DONT_USE))
$(call slice_stamp,place,$(SLICE_BUILD)/gpl.stamp flow/ddu_slice/place.tcl flow/common/scan.tcl $(SLICE_COMMON),$(SLICE_DONT_USE))
$(call slice_stamp,report,$(SLICE_BUILD)/place.stamp flow/ddu_slice/report.tcl $(SLICE_COMMON))

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

# ORFS judges by file dates, so its work folder starts empty on every rerun.
# It is called as plain make, without its own jobserver, and not through
# $(MAKE): make -n runs every recipe line that names $(MAKE), and the target
# check of make signoff (make -n) then started synthesis in an empty build
# folder and failed there.
ORFS_MAKE := make
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	rm -rf $(SLICE_ORFS) && mkdir -p $(SLICE_BUILD)/logs
	set -o pipefail; unset MAKEFLAGS MFLAGS MAKELEVEL; $(SLICE_TIME) \
	  $(ORFS_MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/ddu_slice/config.mk) \
	    WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	    $(SLICE_ORFS)/results/asap7/ddu_slice/base/1_2_yosys.v 2>&1 | tee $(SLICE_BUILD)/logs/synth.log
	cp $(SLICE_ORFS)/results/asap7/ddu_slice/base/1_2_yosys.v $@
	cp $(SLICE_ORFS)/reports/asap7/ddu_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Own stages (OpenROAD)
# ----------------------------------------------------------------------------

define slice_stage
$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).stamp $(2)
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	set -o pipefail; $(SLICE_TIME) env $(SLICE_OPENROAD) flow/ddu_slice/$(3) 2>&1 | tee $(SLICE_BUILD)/logs/$(1).log
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v,floorplan.tcl))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/floorplan.odb,pdn.tcl))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/pdn.odb,scan.tcl))
$(eval $(call slice_stage,gpl,$(SLICE_BUILD)/scan.odb,global_place.tcl))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/gpl.odb,place.tcl))


# ----------------------------------------------------------------------------
# Clock tree, routing and stream-out
# ----------------------------------------------------------------------------

.PHONY: slice-cts slice-grt slice-route slice-eco slice-gds slice-views

slice-cts:   $(SLICE_BUILD)/cts.odb
slice-grt:   $(SLICE_BUILD)/grt.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-eco:   $(SLICE_BUILD)/eco.odb
slice-gds:   $(SLICE_BUILD)/final.gds

$(call slice_stamp,cts,$(SLICE_BUILD)/place.stamp flow/ddu_slice/cts.tcl flow/common/clock_balance.tcl $(SLICE_COMMON))
$(call slice_stamp,grt,$(SLICE_BUILD)/cts.stamp flow/ddu_slice/global_route.tcl $(SLICE_COMMON))
$(call slice_stamp,route,$(SLICE_BUILD)/grt.stamp flow/ddu_slice/route.tcl $(SLICE_COMMON))
$(call slice_stamp,eco,$(SLICE_BUILD)/route.stamp flow/ddu_slice/eco.tcl $(SLICE_COMMON))
$(call slice_stamp,final,$(SLICE_BUILD)/eco.stamp flow/ddu_slice/final.tcl flow/ddu_slice/stream.py $(SLICE_COMMON))

$(eval $(call slice_stage,cts,$(SLICE_BUILD)/place.odb,cts.tcl))
$(eval $(call slice_stage,grt,$(SLICE_BUILD)/cts.odb,global_route.tcl))
$(eval $(call slice_stage,route,$(SLICE_BUILD)/grt.odb,route.tcl))
$(eval $(call slice_stage,eco,$(SLICE_BUILD)/route.odb,eco.tcl))
$(eval $(call slice_stage,final,$(SLICE_BUILD)/eco.odb,final.tcl))

# Stream-out by KLayout, with the kit's cell layouts
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/ddu_slice/stream.py
	set -o pipefail; $(SLICE_TIME) $(PYTHON_EXE) flow/ddu_slice/stream.py $(SLICE_BUILD)/final.def $@ \
	  2>&1 | tee $(SLICE_BUILD)/logs/stream.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Abstract and Liberty models of the top's slice, from the final database
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS := $(SLICE_BUILD)/ddu_slice.lef $(foreach corner,slow fast typical,$(SLICE_BUILD)/ddu_slice_$(corner).lib)

$(call slice_stamp,views,$(SLICE_BUILD)/$(SLICE_VIEW_STAGE).stamp flow/ddu_slice/views.tcl $(SLICE_COMMON),$(SLICE_VIEW_STAGE))

slice-views: $(SLICE_BUILD)/views.done

# One session a corner
$(SLICE_BUILD)/views.done: $(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	set -o pipefail; for corner in SS FF TT; do \
	  env SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) SLICE_VIEW_CORNER=$$corner $(SLICE_OPENROAD) flow/ddu_slice/views.tcl \
	    2>&1 | tee $(SLICE_BUILD)/logs/views_$$corner.log || exit 1; done
	ls $(SLICE_VIEWS) > $@

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each in its own session
# with the stage's parasitics
define slice_report
$(SLICE_BUILD)/reports/$(1).metrics: $(SLICE_BUILD)/report.stamp $(SLICE_BUILD)/$(1).odb
	mkdir -p $(SLICE_BUILD)/reports $(SLICE_BUILD)/logs
	set -o pipefail; for corner in FF SS; do \
	  env SLICE_STAGE=$(1) SLICE_REPORT_CORNER=$$$$corner QT_QPA_PLATFORM=offscreen \
	    $(SLICE_OPENROAD) flow/ddu_slice/report.tcl 2>&1 | tee $(SLICE_BUILD)/logs/report_$(1)_$$$$corner.log || exit 1; done
	convert $(SLICE_BUILD)/reports/$(1).png -resize 420x -colors 64 $(SLICE_BUILD)/reports/$(1).small.png
endef

$(foreach stage,place cts grt route eco final,$(eval $(call slice_report,$(stage))))

.PHONY: slice-report-cts slice-report-grt slice-report-route slice-report-eco slice-report-final
slice-report-cts:   $(SLICE_BUILD)/reports/cts.metrics
slice-report-grt:   $(SLICE_BUILD)/reports/grt.metrics
slice-report-route: $(SLICE_BUILD)/reports/route.metrics
slice-report-eco:   $(SLICE_BUILD)/reports/eco.metrics
slice-report-final: $(SLICE_BUILD)/reports/final.metrics
