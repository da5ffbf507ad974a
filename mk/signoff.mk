# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

# Each run records its exit status and stops nothing else, so every level and own
# check is run. make signoff then fails unless both levels end SIGNOFF PASS and
# every own check passed.
signoff-port: abstract-port
	@mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/rtr_port.status
	{ signoff run signoff/rtr_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/rtr_port; \
	  echo $$? > $(SIGNOFF_OUT)/rtr_port.status; } 2>&1 | tee $(SIGNOFF_OUT)/rtr_port.log

# the top's IR feed points follow its M9 straps, so bumps-top rewrites them
# and each top run checks them first
bumps-top: final-top
	python3 flow/lib/bumps.py $(TOP)/6_final.def --write signoff/drammen_rtr.toml

signoff-top: final-top signoff-port
	@mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/bumps.status $(SIGNOFF_OUT)/drammen_rtr.status
	{ python3 flow/lib/bumps.py $(TOP)/6_final.def --check signoff/drammen_rtr.toml; \
	  echo $$? > $(SIGNOFF_OUT)/bumps.status; } 2>&1 | tee $(SIGNOFF_OUT)/bumps.log
	{ signoff run signoff/drammen_rtr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/drammen_rtr; \
	  echo $$? > $(SIGNOFF_OUT)/drammen_rtr.status; } 2>&1 | tee $(SIGNOFF_OUT)/drammen_rtr.log

signoff-own: final-top signoff-port
	@mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/own_checks.status
	{ $(MAKE) -k own-checks PORT_SPEF=$(PORT)/views/rtr_port_SS.spef TOP_SPEF=$(TOP)/6_final.spef; \
	  echo $$? > $(SIGNOFF_OUT)/own_checks.status; } 2>&1 | tee $(SIGNOFF_OUT)/own_checks.log

signoff: signoff-port signoff-top signoff-own
	python3 scripts/release_verdict.py \
	  --level rtr_port $(SIGNOFF_OUT)/rtr_port.log $(SIGNOFF_OUT)/rtr_port.status \
	  --level drammen_rtr $(SIGNOFF_OUT)/drammen_rtr.log $(SIGNOFF_OUT)/drammen_rtr.status \
	  --step "IR feed points" $(SIGNOFF_OUT)/bumps.status \
	  --own $(SIGNOFF_OUT)/own_checks.log $(SIGNOFF_OUT)/own_checks.status \
	  > $(SIGNOFF_OUT)/verdict.log 2>&1; \
	status=$$?; cat $(SIGNOFF_OUT)/verdict.log; exit $$status

# the verdict must fail on an open level verdict, a missing status and a failed own check
release-verdict-case:
	@mkdir -p build/checks/cases/verdict
	echo 0 > build/checks/cases/verdict/zero.status
	echo 2 > build/checks/cases/verdict/two.status
	$(call expect_fail,python3 scripts/release_verdict.py --level rtr_port tests/cases/release_verdict_pass.log build/checks/cases/verdict/zero.status \
	  --level drammen_rtr tests/cases/release_verdict_open.log build/checks/cases/verdict/zero.status,release_verdict_open,RELEASE VERDICT)
	$(call expect_fail,python3 scripts/release_verdict.py --level rtr_port tests/cases/release_verdict_pass.log build/checks/cases/verdict/missing.status,release_verdict_no_status,RELEASE VERDICT)
	$(call expect_fail,python3 scripts/release_verdict.py --level rtr_port tests/cases/release_verdict_pass.log build/checks/cases/verdict/zero.status \
	  --own tests/cases/release_verdict_pass.log build/checks/cases/verdict/two.status,release_verdict_own_failed,RELEASE VERDICT)
	python3 scripts/release_verdict.py --level rtr_port tests/cases/release_verdict_pass.log build/checks/cases/verdict/zero.status

.PHONY: signoff signoff-port signoff-top signoff-own bumps-top release-verdict-case
