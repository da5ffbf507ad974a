VIEWS := build/views
VIEW_SOURCES := $(PORT)/finish.key $(PORT)/gds.key $(PORT)/abstract.key $(TOP)/finish.key $(TOP)/gds.key
VIEW_SCRIPTS := scripts/netlist_views.tcl flow/lib/sdc_view.tcl flow/lib/sdc_view_check.tcl $(FLOW_LIB)

# commits of builds made before stages recorded them
PORT_COMMIT ?=
TOP_COMMIT ?=
VIEW_COMMITS = $(if $(PORT_COMMIT),--commit $(PORT)=$(PORT_COMMIT)) $(if $(TOP_COMMIT),--commit $(TOP)=$(TOP_COMMIT))

# the partition files that the top's flow reads, as its setup forms them
TOP_PORT_VIEWS := $(patsubst PORT_VIEWS=%,%,$(filter PORT_VIEWS=%,$(TOP_ENV)))
TOP_FLOW_READS := $(TOP_PORT_VIEWS)/rtr_port.lef $(foreach corner,SS FF,$(TOP_PORT_VIEWS)/rtr_port_$(corner).lib)
TOP_GDS_READS := $(PORT)/6_final.gds $(PORT)/views/rtr_port.lef

# nothing here runs the flow, so a stage that has not passed stops the target
views-sources:
	@for file in $(VIEW_SOURCES); do \
	  [ -f $$file ] || { echo "VIEWS FAIL $$file is missing: make final-top writes it"; exit 1; }; \
	done

# netlist and the three modes' SDC of each level, one mode a session, each
# read back in a fresh session
define level_views
	$(call stage,$(VIEWS)/$(1),views,$(2) $(VIEW_SCRIPTS) $(3) $(4),$(MODES),\
	  $(5) LEVEL=$(1) ODB=$(6)/6_final.odb NETLIST=$(VIEWS)/$(1)/$(1).v \
	    $(call openroad_run,$(VIEWS)/$(1)/netlist,scripts/netlist_views.tcl) || exit 1; \
	  for mode in $(MODES); do \
	    $(5) LEVEL=$(1) MODE=$$mode ODB=$(6)/6_final.odb SPEF=$(7) OUTPUT=$(VIEWS)/$(1)/$(1)_$$mode.sdc \
	      $(call openroad_run,$(VIEWS)/$(1)/sdc_$$mode,flow/lib/sdc_view.tcl) || exit 1; \
	    $(5) LEVEL=$(1) ODB=$(6)/6_final.odb SPEF=$(7) OUTPUT=$(VIEWS)/$(1)/$(1)_$$mode.sdc \
	      $(call openroad_run,$(VIEWS)/$(1)/sdc_check_$$mode,flow/lib/sdc_view_check.tcl) || \
	      { grep -h "SDC VIEW FAIL" $(VIEWS)/$(1)/sdc_check_$$mode.out; exit 1; }; \
	    grep -h "SDC VIEW PASS" $(VIEWS)/$(1)/sdc_check_$$mode.out; \
	  done)
endef

views-port: views-sources
	$(call level_views,rtr_port,$(PORT)/finish.key,flow/rtr_port/setup.tcl,$(SDC_PORT),$(PORT_ENV),$(PORT),$(PORT)/views/rtr_port_SS.spef)

views-top: views-sources
	$(call level_views,drammen_rtr,$(TOP)/finish.key $(PORT)/abstract.key,flow/drammen_rtr/setup.tcl flow/lib/top_timing.tcl,$(SDC_TOP),$(TOP_ENV),$(TOP),$(TOP)/6_final.spef)

views: views-port views-top
	python3 flow/lib/manifest.py write --port $(PORT) --top $(TOP) --views $(VIEWS) --out $(VIEWS)/manifest.tsv \
	  $(VIEW_COMMITS) \
	  --reads "mk/top.mk TOP_VIEWS" $(TOP_VIEWS) --reads "mk/flow.mk PORT_VIEWS" $(TOP_FLOW_READS) \
	  --reads "mk/top.mk top GDS" $(TOP_GDS_READS) --signoff signoff/drammen_rtr.toml

views-verify:
	python3 flow/lib/manifest.py verify $(VIEWS)/manifest.tsv

# each case edits a copy, and the views check must stop on it
VIEW_CASES := $(CHECKS)/cases/views
check-views-cases:
	@mkdir -p $(VIEW_CASES)
	sed -f tests/cases/views_lef_altered.sed $(VIEWS)/manifest.tsv > $(VIEW_CASES)/lef_altered.tsv
	$(call expect_fail,python3 flow/lib/manifest.py verify $(VIEW_CASES)/lef_altered.tsv,views_lef_altered,VIEWS)
	sed -f tests/cases/views_gds_missing.sed $(VIEWS)/manifest.tsv > $(VIEW_CASES)/gds_missing.tsv
	$(call expect_fail,python3 flow/lib/manifest.py verify $(VIEW_CASES)/gds_missing.tsv,views_gds_missing,VIEWS)
	sed -f tests/cases/views_sdc_unknown_pin.sed $(VIEWS)/rtr_port/rtr_port_fast.sdc > $(VIEW_CASES)/rtr_port_fast.sdc
	cp $(VIEWS)/rtr_port/rtr_port_fast.sdc.figures $(VIEW_CASES)/rtr_port_fast.sdc.figures
	$(call expect_fail,$(PORT_ENV) LEVEL=rtr_port ODB=$(PORT)/6_final.odb SPEF=$(PORT)/views/rtr_port_SS.spef \
	  OUTPUT=$(VIEW_CASES)/rtr_port_fast.sdc openroad -exit -no_init -threads $(THREADS) flow/lib/sdc_view_check.tcl,views_sdc_unknown_pin,SDC VIEW)
	sed -f tests/cases/views_signoff_other_build.sed signoff/drammen_rtr.toml > $(VIEW_CASES)/drammen_rtr.toml
	$(call expect_fail,python3 flow/lib/manifest.py write --port $(PORT) --top $(TOP) --views $(VIEWS) --out $(VIEW_CASES)/manifest.tsv \
	  $(VIEW_COMMITS) --signoff $(VIEW_CASES)/drammen_rtr.toml,views_signoff_other_build,VIEWS)

.PHONY: views-sources views-port views-top views views-verify check-views-cases
