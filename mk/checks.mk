STAGE ?= 6_final
PORT_ODB ?= $(PORT)/$(STAGE).odb
TOP_ODB ?= $(TOP)/$(STAGE).odb
PORT_SPEF ?=
TOP_SPEF ?=
CHECKS := build/checks
CHECK_ENV = THREADS=$(THREADS) LIB_DIR=$(LIB_DIR)

# prerequisites give the library path in full, since flow.mk sets LIB_DIR later

# parasitics estimated from placement stand in while extracted ones are not given
SPEF_ARGS = $(if $(PORT_SPEF),--port-spef $(PORT_SPEF)) $(if $(TOP_SPEF),--top-spef $(TOP_SPEF))

scan-shift-port: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/scan_shift.py --level rtr_port --odb $(PORT_ODB)

scan-shift-top: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/scan_shift.py --level drammen_rtr --odb $(TOP_ODB) --port-odb $(PORT_ODB)

scan-shift: scan-shift-port scan-shift-top

xcheck-netlist: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/xcheck.py --top-odb $(TOP_ODB) --port-odb $(PORT_ODB)

flat-timing: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/flat_timing.py --top-odb $(TOP_ODB) --port-odb $(PORT_ODB) \
	  $(if $(and $(PORT_SPEF),$(TOP_SPEF)),$(SPEF_ARGS),--estimate) $(FLAT_ARGS)

# clock trees judged on extracted parasitics only, the final SPEF by default
CLOCK_SPEF_ARGS = --port-spef $(or $(PORT_SPEF),$(PORT)/views/rtr_port_SS.spef) --top-spef $(or $(TOP_SPEF),$(TOP)/6_final.spef)

clock-tree: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/clock_tree.py --port-odb $(PORT_ODB) --top-odb $(TOP_ODB) $(CLOCK_SPEF_ARGS)

figures: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/figures.py --port-odb $(PORT_ODB) --top-odb $(TOP_ODB)

# static IR of the top, standing in for sign-off's, which cannot take each SRAM
# at 1.5 mW in all. Each partition draws the power of its own sign-off run, so
# that run's report is an input
IR_PORT_REPORT ?= build/signoff/rtr_port/report.json
IR_TOP_ARGS = --top-odb $(TOP_ODB) --top-spef $(or $(TOP_SPEF),$(TOP)/6_final.spef) \
  --port-lib $(PORT)/views/rtr_port_TT.lib --port-report $(IR_PORT_REPORT)

ir-top: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/ir_top.py $(IR_TOP_ARGS) --out $(CHECKS)/ir_top

# the core_clk insertion that the partition's model states, against flat
# timing of the same build at SS and FF
model-insertion: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/model_insertion.py --top-odb $(TOP_ODB) --port-odb $(PORT_ODB) $(CLOCK_SPEF_ARGS) --views $(PORT)/views

own-checks: scan-shift xcheck-netlist flat-timing clock-tree model-insertion figures ir-top

# slew and capacitance of the top's routed database on global-route against
# extracted parasitics, from which the ECO's repair margins are set. TOP may
# name another build's folder, whose partition views are read beside it
eco-margins: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/eco_margins.py --top $(TOP) --out $(CHECKS)/eco_margins

# setup slack, capacitance and resistance of the top's routed database on
# global-route against extracted parasitics, by layer and wire class, from
# which the flow's layer RC and the setup margin at global route are set
rc-compare: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/rc_compare.py --top $(TOP) $(if $(TOP_SPEF),--spef $(TOP_SPEF)) --out $(CHECKS)/rc_compare

# core_clk setup of the top's placed database on the placement estimate
# against global-route parasitics of the same placement, with ideal clocks,
# from which the placement's wire RC is set
place-compare: build/flow/lib/.done
	$(CHECK_ENV) python3 scripts/place_compare.py --top $(TOP) --out $(CHECKS)/place_compare

# a case passes when its check stops with the FAIL line, or with the line
# given as a fourth argument
define expect_fail
	@mkdir -p $(CHECKS)/cases
	@if $(1) > $(CHECKS)/cases/$(2).log 2>&1; then \
	  echo "CASE FAIL $(2): the check passed on a bad input"; exit 1; \
	elif grep -q '$(or $(4),$(3) FAIL)' $(CHECKS)/cases/$(2).log; then \
	  echo "CASE PASS $(2): $$(grep -m1 '$(or $(4),$(3) FAIL)' $(CHECKS)/cases/$(2).log)"; \
	else \
	  echo "CASE FAIL $(2): the check stopped without its FAIL line"; tail -n 5 $(CHECKS)/cases/$(2).log; exit 1; \
	fi
endef

check-cases: build/flow/lib/.done ir-top-case eco-margins-case rc-compare-case place-compare-case release-verdict-case
	$(call expect_fail,$(CHECK_ENV) python3 scripts/scan_shift.py --level rtr_port --odb $(PORT_ODB) \
	  --edit tests/cases/scan_shift_se_low.sed --out $(CHECKS)/cases/scan_shift,scan_shift_se_low,SCAN SHIFT)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/xcheck.py --top-odb $(TOP_ODB) --port-odb $(PORT_ODB) \
	  --edit tests/cases/xcheck_no_reset.sed --out $(CHECKS)/cases/xcheck,xcheck_no_reset,XCHECK,XCHECK FAIL [0-9]* of [0-9]* samples unknown)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/flat_timing.py --top-odb $(TOP_ODB) --port-odb $(PORT_ODB) \
	  --top-spef $(CHECKS)/cases/missing.spef --port-spef $(CHECKS)/cases/missing.spef --out $(CHECKS)/cases/flat,flat_timing_no_parasitics,FLAT TIMING)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/clock_tree.py --port-odb $(PORT)/3_place.odb --top-odb $(TOP)/3_place.odb \
	  --out $(CHECKS)/cases/clock_tree,clock_tree_no_tree,CLOCK TREE)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/clock_tree.py --port-odb $(PORT_ODB) --top-odb $(TOP_ODB) $(CLOCK_SPEF_ARGS) \
	  --edit tests/cases/clock_tree_gate_cut.sed --out $(CHECKS)/cases/clock_tree_gate_cut,clock_tree_gate_cut,CLOCK TREE)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/clock_tree.py --port-odb $(PORT_ODB) --top-odb $(TOP_ODB) $(CLOCK_SPEF_ARGS) \
	  --edit tests/cases/clock_tree_late_sink.sed --out $(CHECKS)/cases/clock_tree_late_sink,clock_tree_late_sink,CLOCK TREE,miss: partition fast SS lnk_fast_clk insertion [0-9.]* ps above 420)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/model_insertion.py --top-odb $(TOP_ODB) --port-odb $(PORT_ODB) $(CLOCK_SPEF_ARGS) --views $(PORT)/views \
	  --edit tests/cases/model_insertion_min_max.sed --out $(CHECKS)/cases/model_insertion,model_insertion_min_max,MODEL INSERTION)
	$(call expect_fail,$(CHECK_ENV) python3 scripts/figures.py --port-odb $(PORT_ODB) --top-odb $(PORT_ODB) \
	  --out $(CHECKS)/cases/figures,figures_wrong_level,FIGURES)

ir-top-case: build/flow/lib/.done
	$(call expect_fail,$(CHECK_ENV) python3 scripts/ir_top.py $(IR_TOP_ARGS) \
	  --edit tests/cases/ir_top_one_feed.sed --out $(CHECKS)/cases/ir_top,ir_top_one_feed,IR TOP,IR TOP FAIL: VDD [0-9.]* mV)

eco-margins-case: build/flow/lib/.done
	$(call expect_fail,$(CHECK_ENV) python3 scripts/eco_margins.py --top $(TOP) \
	  --edit tests/cases/eco_margins_other_build.sed --out $(CHECKS)/cases/eco_margins,eco_margins_other_build,ECO MARGINS)

rc-compare-case: build/flow/lib/.done
	$(call expect_fail,$(CHECK_ENV) python3 scripts/rc_compare.py --top $(TOP) \
	  --edit tests/cases/rc_compare_no_res.sed --out $(CHECKS)/cases/rc_compare,rc_compare_no_res,RC COMPARE,RC COMPARE FAIL: the net .* has no \*RES section)

place-compare-case: build/flow/lib/.done
	$(call expect_fail,$(CHECK_ENV) python3 scripts/place_compare.py --top $(TOP) \
	  --edit tests/cases/place_compare_net_dropped.sed --out $(CHECKS)/cases/place_compare,place_compare_net_dropped,PLACE COMPARE,PLACE COMPARE FAIL: the net .* has no global-route parasitics)

.PHONY: scan-shift-port scan-shift-top scan-shift xcheck-netlist flat-timing clock-tree figures model-insertion own-checks check-cases ir-top ir-top-case eco-margins eco-margins-case rc-compare rc-compare-case place-compare place-compare-case
