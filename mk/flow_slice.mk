# ============================================================================
# flow_slice.mk : slice flow from synthesis to placement
# ============================================================================

SLICE_BUILD   := $(BUILD)/ddu_slice
SLICE_THREADS ?= 8
FLOW_HOME     ?= /opt/orfs/flow

# Side in M7 strap pitches (11.52 um) and global placement density
SLICE_PITCHES ?= 12
SLICE_DENSITY ?= 0.60

# The platform's list plus DFFHQx4, which has no scan twin
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS     := $(abspath $(SLICE_BUILD)/orfs)
SLICE_ENV      := FLOW_HOME=$(FLOW_HOME) SLICE_BUILD=$(SLICE_BUILD) SLICE_PITCHES=$(SLICE_PITCHES) \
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
$(call slice_stamp,floorplan,$(SLICE_BUILD)/synth.stamp flow/ddu_slice/floorplan.tcl $(SLICE_COMMON),$(SLICE_PITCHES))
$(call slice_stamp,pdn,$(SLICE_BUILD)/floorplan.stamp flow/ddu_slice/pdn.tcl $(SLICE_COMMON))
$(call slice_stamp,scan,$(SLICE_BUILD)/pdn.stamp flow/ddu_slice/scan.tcl flow/common/scan.tcl $(SLICE_COMMON))
$(call slice_stamp,gpl,$(SLICE_BUILD)/scan.stamp flow/ddu_slice/global_place.tcl flow/common/scan.tcl $(SLICE_COMMON),$(SLICE_DENSITY) $(SLICE_DONT_USE))
$(call slice_stamp,place,$(SLICE_BUILD)/gpl.stamp flow/ddu_slice/place.tcl flow/common/scan.tcl $(SLICE_COMMON),$(SLICE_DONT_USE))
$(call slice_stamp,report,$(SLICE_BUILD)/place.stamp flow/ddu_slice/report.tcl $(SLICE_COMMON))

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

# ORFS judges by file dates, so its work folder starts empty on every rerun
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	rm -rf $(SLICE_ORFS) && mkdir -p $(SLICE_BUILD)/logs
	set -o pipefail; unset MAKEFLAGS MFLAGS MAKELEVEL; $(SLICE_TIME) \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/ddu_slice/config.mk) \
	    WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	    $(SLICE_ORFS)/results/asap7/ddu_slice/base/1_2_yosys.v 2>&1 | tee $(SLICE_BUILD)/logs/synth.log
	cp $(SLICE_ORFS)/results/asap7/ddu_slice/base/1_2_yosys.v $@
	cp $(SLICE_ORFS)/reports/asap7/ddu_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Own stages (OpenROAD)
# ----------------------------------------------------------------------------

define slice_stage
$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).stamp $(2)
	mkdir -p $(SLICE_BUILD)/logs
	set -o pipefail; $(SLICE_TIME) env $(SLICE_OPENROAD) flow/ddu_slice/$(3) 2>&1 | tee $(SLICE_BUILD)/logs/$(1).log
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/synth.v,floorplan.tcl))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/floorplan.odb,pdn.tcl))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/pdn.odb,scan.tcl))
$(eval $(call slice_stage,gpl,$(SLICE_BUILD)/scan.odb,global_place.tcl))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/gpl.odb,place.tcl))

# Reports and the layout picture of the placed slice
$(SLICE_BUILD)/reports/place.metrics: $(SLICE_BUILD)/report.stamp $(SLICE_BUILD)/place.odb
	mkdir -p $(SLICE_BUILD)/reports $(SLICE_BUILD)/logs
	set -o pipefail; $(SLICE_TIME) env SLICE_STAGE=place QT_QPA_PLATFORM=offscreen \
	  $(SLICE_OPENROAD) flow/ddu_slice/report.tcl 2>&1 | tee $(SLICE_BUILD)/logs/report.log
