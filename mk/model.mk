MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 3
MODELS := link credit

.PHONY: model model-test $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODELS:%=model-%): model-%: model/%.m
	@command -v rumur >/dev/null || { echo "make model needs rumur (Debian package rumur)" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then sed -n '/error trace/,$$p' $(MODEL_BUILD)/$*.log | tail -n 60 >&2; echo "$*: FAILED" >&2; exit 1; fi; \
	grep 'states,' $(MODEL_BUILD)/$*.log | tail -n 1; echo "$*: passed"

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model
