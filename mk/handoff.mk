# ============================================================================
# handoff.mk : hand-off views of the top and its slice
# ============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_STAGE   := $(HANDOFF_DIR).stage
HANDOFF_WORK    := $(HANDOFF_DIR).work
HANDOFF_SIGNOFF := $(HANDOFF_DIR).signoff
HANDOFF_JOBS    ?= 8

# Routed levels as signed off, and the flow targets that make them. Set
# HANDOFF_FLOW empty to take the databases as they stand.
HANDOFF_TOP   ?= $(BUILD)/ddu_top
HANDOFF_SLICE ?= $(BUILD)/ddu_slice
HANDOFF_BUMPS ?= flow/ddu_top/bumps.csv
HANDOFF_FLOW  ?= slice-gds slice-views top-gds

HANDOFF_OPENROAD := env FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 1 -exit
HANDOFF_ODB      := openroad -no_splash -no_init -threads 1 -python -exit
HANDOFF_PYTHON   := python3
HANDOFF_CORNERS  := SS:slow FF:fast TT:typical

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_TOP) $(HANDOFF_SLICE),$(level)/final.odb $(level)/final.spef $(level)/final.gds) \
                  $(foreach corner,slow fast typical,$(HANDOFF_SLICE)/ddu_slice_$(corner).lib) \
                  $(HANDOFF_SLICE)/ddu_slice.lef $(HANDOFF_BUMPS) \
                  $(foreach level,ddu_top ddu_slice,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

# Copied views, as name:source
HANDOFF_COPIES := ddu_top.gds:$(HANDOFF_TOP)/final.gds           \
                  ddu_slice.gds:$(HANDOFF_SLICE)/final.gds       \
                  ddu_slice.lef:$(HANDOFF_SLICE)/ddu_slice.lef   \
                  ddu_top_SS.spef:$(HANDOFF_TOP)/final.spef      \
                  ddu_top_FF.spef:$(HANDOFF_TOP)/final.spef      \
                  ddu_slice_SS.spef:$(HANDOFF_SLICE)/final.spef  \
                  ddu_slice_FF.spef:$(HANDOFF_SLICE)/final.spef  \
                  ddu_top.func.sdc:constraints/ddu_top.func.sdc     \
                  ddu_top.shift.sdc:constraints/ddu_top.shift.sdc   \
                  ddu_slice.func.sdc:constraints/ddu_slice.func.sdc \
                  ddu_slice.shift.sdc:constraints/ddu_slice.shift.sdc \
                  integration.rst:doc/integration.rst

# Written views, as name:source
HANDOFF_WRITTEN := ddu_top.lef:$(HANDOFF_TOP)/final.odb bumps.csv:$(HANDOFF_BUMPS)            \
                   ddu_top.grid.txt:$(HANDOFF_TOP)/final.odb                                 \
                   ddu_slice.grid.txt:$(HANDOFF_SLICE)/final.odb                             \
                   ddu_top.v:$(HANDOFF_TOP)/final.odb ddu_top.pg.v:$(HANDOFF_TOP)/final.odb   \
                   ddu_slice.v:$(HANDOFF_SLICE)/final.odb ddu_slice.pg.v:$(HANDOFF_SLICE)/final.odb \
                   $(foreach corner,slow fast typical,ddu_top_$(corner).lib:$(HANDOFF_TOP)/final.odb \
                     ddu_slice_$(corner).lib:$(HANDOFF_SLICE)/ddu_slice_$(corner).lib)

# Sign-off checks that judge a view, as name=RUN:CHECK,... The SDC files
# are judged by the whole sign-off runs of make signoff, whose timing checks
# take hours; the other runs are made here.
HANDOFF_WHOLE  ?= $(BUILD)/signoff-run
HANDOFF_CHECKS ?= ddu_slice:drc,lvs ddu_top:drc,lvs,macros
HANDOFF_JUDGED := ddu_top.gds=ddu_top:drc,lvs ddu_slice.gds=ddu_slice:drc,lvs ddu_slice.lef=ddu_top:macros \
                  $(foreach corner,slow fast typical,ddu_slice_$(corner).lib=ddu_top:macros) \
                  $(foreach level,ddu_top ddu_slice,$(foreach mode,func shift,$(level).$(mode).sdc=$(level).whole:sdc))

.PHONY: handoff handoff-views handoff-check

handoff: handoff-views
	$(handoff_check)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Views are written into a stage folder that replaces the hand-off folder
# only once every view is there, so a partial set is never left behind
handoff-views: $(HANDOFF_FLOW)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; done; test $$missing -eq 0
	rm -rf $(HANDOFF_STAGE) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_STAGE) $(HANDOFF_WORK)
	sha256sum $(sort $(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(lastword $(subst :, ,$(pair))))) \
	  > $(HANDOFF_WORK)/sources.sha256

# Layouts, abstracts of the slice, parasitics and constraints
	@for pair in $(HANDOFF_COPIES); do cp $${pair#*:} $(HANDOFF_STAGE)/$${pair%%:*}; done

# Bump map and top abstract, both held to the top database, and the slice
# that the top was built with held to the slice database
	set -o pipefail; $(HANDOFF_ODB) flow/handoff/bump_map.py --odb $(HANDOFF_TOP)/final.odb \
	  --bumps $(HANDOFF_BUMPS) -o $(HANDOFF_STAGE)/bumps.csv 2>&1 | tee $(HANDOFF_WORK)/bump_map.log
	set -o pipefail; $(HANDOFF_ODB) flow/handoff/abstract.py --odb $(HANDOFF_TOP)/final.odb \
	  --bumps $(HANDOFF_STAGE)/bumps.csv --slice-odb $(HANDOFF_SLICE)/final.odb -o $(HANDOFF_STAGE)/ddu_top.lef \
	  2>&1 | tee $(HANDOFF_WORK)/abstract.log

# Grid of each level
	set -o pipefail; for level in ddu_top:$(HANDOFF_TOP) ddu_slice:$(HANDOFF_SLICE); do \
	  $(HANDOFF_ODB) flow/handoff/grid.py --level $${level%%:*}=$${level#*:}/final.odb \
	    -o $(HANDOFF_STAGE)/$${level%%:*}.grid.txt 2>&1 | tee $(HANDOFF_WORK)/grid_$${level%%:*}.log || exit 1; done

# Netlists, plain and with supply pins
	set -o pipefail; for level in ddu_top:$(HANDOFF_TOP) ddu_slice:$(HANDOFF_SLICE); do \
	  env HANDOFF_ODB=$${level#*:}/final.odb HANDOFF_NETLIST=$(HANDOFF_STAGE)/$${level%%:*} \
	    $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_WORK)/netlist_$${level%%:*}.log || exit 1; done

# Timing models, one corner a session. The slice's come from its flow.
	set -o pipefail; for pair in $(HANDOFF_CORNERS); do corner=$${pair%%:*}; name=$${pair#*:}; \
	  env HANDOFF_CORNER=$$corner HANDOFF_LIBERTY=$(HANDOFF_WORK)/ddu_top_$$name.lib \
	    HANDOFF_ODB=$(HANDOFF_TOP)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/final.spef \
	    HANDOFF_SLICE_LIB=$(HANDOFF_SLICE)/ddu_slice_$$name.lib HANDOFF_SDC=constraints/ddu_top.func.sdc \
	    $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF_WORK)/liberty_$$corner.log || exit 1; \
	  $(HANDOFF_PYTHON) flow/handoff/liberty_note.py $(HANDOFF_WORK)/ddu_top_$$name.lib $(HANDOFF_STAGE)/ddu_top_$$name.lib \
	    --corner $$name --source "$(HANDOFF_TOP)/final.odb with $(HANDOFF_TOP)/final.spef, func mode" || exit 1; \
	  $(HANDOFF_PYTHON) flow/handoff/liberty_note.py $(HANDOFF_SLICE)/ddu_slice_$$name.lib $(HANDOFF_STAGE)/ddu_slice_$$name.lib \
	    --corner $$name --source "$(HANDOFF_SLICE)/final.odb with $(HANDOFF_SLICE)/final.spef, func mode" || exit 1; done

# Manifest of each view with its source and both hashes. A source that
# changed while the views were written fails the run.
	@for pair in $(HANDOFF_COPIES) $(HANDOFF_WRITTEN); do \
	  test -s $(HANDOFF_STAGE)/$${pair%%:*} || { echo "handoff: $${pair%%:*} was not written"; exit 1; }; done
	@sha256sum --quiet -c $(HANDOFF_WORK)/sources.sha256 \
	  || { echo "handoff: a source changed while the views were written"; exit 1; }
	@{ echo "# Hand-off views of commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ', with local changes'), written by make handoff"; \
	  { echo "view bytes sha256 source source_sha256"; \
	    for pair in $(HANDOFF_COPIES) $(HANDOFF_WRITTEN); do view=$${pair%%:*}; source=$${pair#*:}; \
	      echo "$$view $$(stat -c %s $(HANDOFF_STAGE)/$$view) $$(sha256sum < $(HANDOFF_STAGE)/$$view | cut -c1-64)" \
	           "$$source $$(awk -v file=$$source '$$2 == file { print $$1 }' $(HANDOFF_WORK)/sources.sha256)"; \
	    done; } | column -t; } > $(HANDOFF_STAGE)/MANIFEST
	@test $$(ls $(HANDOFF_STAGE) | wc -l) -eq $$(( $(words $(HANDOFF_COPIES) $(HANDOFF_WRITTEN)) + 1 )) \
	  || { echo "handoff: the stage folder holds views that the manifest does not name"; exit 1; }
	rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_STAGE) $(HANDOFF_DIR)
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Sign-off of the views
# ----------------------------------------------------------------------------

# Sign-off's own checks of the views that it has checks for, each level in
# its own run folder. A view counts as judged only where the run read a file
# with the hash of the view's source, and every other view is listed as not
# judged. With HANDOFF_CHECKS empty the views are judged on the runs there.
define handoff_check
@test -s $(HANDOFF_DIR)/MANIFEST || { echo "handoff-check: no $(HANDOFF_DIR)/MANIFEST, run make handoff-views"; exit 1; }
@mkdir -p $(HANDOFF_SIGNOFF); for entry in $(HANDOFF_CHECKS); do level=$${entry%%:*}; \
  signoff run signoff/$$level.toml --only $${entry#*:} -j $(HANDOFF_JOBS) --out $(HANDOFF_SIGNOFF)/$$level \
    > $(HANDOFF_SIGNOFF)/$$level.log 2>&1; \
  echo "handoff-check: $$level $$(grep -E '^SIGNOFF ' $(HANDOFF_SIGNOFF)/$$level.log | tail -1)"; done
$(HANDOFF_PYTHON) flow/handoff/judged.py --manifest $(HANDOFF_DIR)/MANIFEST \
  --run ddu_top=$(HANDOFF_SIGNOFF)/ddu_top --run ddu_slice=$(HANDOFF_SIGNOFF)/ddu_slice \
  --run ddu_top.whole=$(HANDOFF_WHOLE)/ddu_top --run ddu_slice.whole=$(HANDOFF_WHOLE)/ddu_slice \
  $(addprefix --view ,$(HANDOFF_JUDGED)) -o $(HANDOFF_DIR)/CHECKS
endef

handoff-check:
	$(handoff_check)
