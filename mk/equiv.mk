# the top's own logic, input buffers, allocator and NIC against a reference commit
EQUIV_GOLD ?= bb653cc
EQUIV := build/equiv
EQUIV_ENV = LIB_DIR=$(LIB_DIR) RTL_FILES="$(RTL_ALL)"

equiv-top: build/flow/lib/.done
	@rm -rf $(EQUIV)/gold && mkdir -p $(EQUIV)/gold
	@for file in $(RTL_ALL); do git show $(EQUIV_GOLD):$$file > $(EQUIV)/gold/$$(basename $$file) || exit 1; done
	@mkdir -p $(EQUIV)/top
	@$(EQUIV_ENV) GOLD_DIR=$(EQUIV)/gold GATE_DIR=rtl OUT_DIR=$(EQUIV)/top \
	  yosys -q -l $(EQUIV)/top/equiv.log -c scripts/equiv_top.tcl | grep "EQUIV"

# a credit check registered from the grant of the cycle before, one cycle late
equiv-top-case: build/flow/lib/.done
	@rm -rf $(EQUIV)/case && mkdir -p $(EQUIV)/case/rtl $(EQUIV)/case/out
	@cp rtl/*.sv $(EQUIV)/case/rtl/
	@sed -i -f tests/cases/equiv_top_late_grant.sed $(EQUIV)/case/rtl/rtr_alloc.sv
	$(call expect_fail,$(EQUIV_ENV) GOLD_DIR=rtl GATE_DIR=$(EQUIV)/case/rtl OUT_DIR=$(EQUIV)/case/out \
	  yosys -q -l $(EQUIV)/case/equiv.log -c scripts/equiv_top.tcl,equiv_top_late_grant,EQUIV)

.PHONY: equiv-top equiv-top-case
