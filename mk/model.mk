# Murphi models of the reorder tracker (rumur, Debian package rumur)

MODEL_DIR := build/model/murphi
MODEL_SOURCES := model/murphi/reorder_messages.m model/murphi/reorder_pipeline.m
MODEL_THREADS := 4
MODEL_SECONDS := 300

# The pipeline model is clocked, so it is never stuck; its deadlock check is
# the liveness property instead.
MODEL_DEADLOCK_reorder_messages := stuck
MODEL_DEADLOCK_reorder_pipeline := off

# Each fault must give a counterexample. FAULT_GENERATION_ANY_CHANGE is the
# key generation rule without the newest-arrival condition.
MODEL_FAULTS := reorder_messages:FAULT_NO_PN_CHECK \
                reorder_messages:FAULT_ERROR_UPDATES_WINDOW \
                reorder_messages:FAULT_FORCED_FREES_SESSION \
                reorder_messages:FAULT_NO_GENERATION \
                reorder_messages:FAULT_GENERATION_ANY_CHANGE \
                reorder_pipeline:FAULT_NO_RETIRING_WAIT \
                reorder_pipeline:FAULT_NO_FORWARDING \
                reorder_pipeline:FAULT_STORE_DURING_UPDATE

model: $(patsubst model/murphi/%.m,$(MODEL_DIR)/%.pass,$(MODEL_SOURCES))

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# rumur counts a cover that is never hit as an error, so a pass also shows
# that every covered case was reached.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tee $@

model-fault:
	@mkdir -p $(MODEL_DIR)
	@for entry in $(MODEL_FAULTS); do \
	  name=$${entry%%:*}; \
	  fault=$${entry#*:}; \
	  base=$(MODEL_DIR)/$${name}_$$fault; \
	  grep -q "$$fault: false" model/murphi/$$name.m || { echo "$$fault not found in $$name"; exit 1; }; \
	  sed "s/$$fault: false/$$fault: true/" model/murphi/$$name.m > $$base.m; \
	  deadlock=stuck; \
	  [ $$name = reorder_pipeline ] && deadlock=off; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$base.c $$base.m || exit 1; \
	  gcc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) ./$$base.verifier > $$base.log 2>&1; \
	  if grep -q "error trace" $$base.log; then \
	    echo "$$name $$fault: counterexample found, $$(grep -c '^Rule' $$base.log) steps"; \
	    grep -A2 "error trace for" $$base.log | tail -1; \
	  else \
	    echo "$$name $$fault: no counterexample"; \
	    exit 1; \
	  fi; \
	done

.PHONY: model model-fault
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
