# Murphi models of the link and merge protocol and of the partition's cell pipeline

MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Each run generates the verifier from a copy of the model with some constants changed, compiles it
# and checks the verdict. A run that should find a deadlock fails the target if it finds none.
# $(1) run name, $(2) model, $(3) sed edits (empty for none), $(4) pass or deadlock
define model_run
	@mkdir -p $(MODEL_BUILD)
	sed $(if $(3),$(3),-e '') murphi/$(2).m > $(MODEL_BUILD)/$(1).m
	@if [ -n "$(3)" ] && cmp -s murphi/$(2).m $(MODEL_BUILD)/$(1).m; then \
	  echo "model $(1): no constant of murphi/$(2).m was changed"; exit 1; fi
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --pack-state off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model $(1): /'; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then echo "model $(1): PASS"; \
	  else echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -qx '[[:space:]]*deadlock'; then \
	    echo "model $(1): PASS, deadlock found as expected"; \
	  else echo "model $(1): FAIL, expected a deadlock, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	fi
endef

.PHONY: model model-tools model-link model-link-queues model-link-addresses model-link-credits \
	model-cells model-cells-four

model: model-link model-link-queues model-link-addresses model-link-credits model-cells model-cells-four

model-tools:
	@command -v rumur > /dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "make model: no C compiler (cc)"; exit 1; }

# Two links, copies of up to three cells, five addresses, two credits a port
model-link: model-tools
	$(call model_run,link_merge,link_merge,,pass)

# Two analyzer queues, copies of up to two cells
model-link-queues: model-tools
	$(call model_run,link_merge_queues,link_merge,-e 's/^  QUEUES: 1;/  QUEUES: 2;/' -e 's/^  COPY_CELLS: 3;/  COPY_CELLS: 2;/' -e 's/^  ADDRESSES: 5;/  ADDRESSES: 4;/',pass)

# One address fewer than links * (cells - 1) + 1 must hang
model-link-addresses: model-tools
	$(call model_run,link_merge_addresses,link_merge,-e 's/^  ADDRESSES: 5;/  ADDRESSES: 4;/',deadlock)

# Two credits a port in all for two links must hang
model-link-credits: model-tools
	$(call model_run,link_merge_credits,link_merge,-e 's/^  CREDIT_LIMIT: 2;/  CREDIT_LIMIT: 1;/',deadlock)

# Three cells, with the drain property
model-cells: model-tools
	$(call model_run,cell_pipeline,cell_pipeline,,pass)

# Four cells without the drain property, which would run past the time limit
model-cells-four: model-tools
	$(call model_run,cell_pipeline_four,cell_pipeline,-e 's/^  CELLS: 3;/  CELLS: 4;/' -e '/^liveness/Q',pass)
