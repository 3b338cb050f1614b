# ============================================================================
# model.mk
# Reference model, corner vectors and Murphi checks
# ============================================================================

MODEL_SCRIPT    := model/kvc_model.py
VECTOR_DIR      := tests/cases
MODEL_BUILD     ?= build/model
VECTOR_CHECK    := $(MODEL_BUILD)/vectors

include murphi/murphi.mk

.PHONY: model vectors vectors_check model_self_test model_self_test_fails

# Run outside CI: the Murphi runs take about 45 minutes
model: model_self_test model_self_test_fails vectors_check
	@$(MAKE) --no-print-directory -f model/model.mk MURPHI_BUILD=$(MODEL_BUILD)/murphi murphi

# vectors are committed, so a change of the model shows in the diff
vectors: model_self_test
	python3 $(MODEL_SCRIPT) --vectors $(VECTOR_DIR)

# the committed vectors must be what the model generates now
vectors_check: model_self_test
	rm -rf $(VECTOR_CHECK)
	python3 $(MODEL_SCRIPT) --vectors $(VECTOR_CHECK)
	for file in $(VECTOR_CHECK)/*.hex; do \
	  cmp $$file $(VECTOR_DIR)/$$(basename $$file) || exit 1; \
	done
	@echo "vectors_check: every generated file matches $(VECTOR_DIR)"

model_self_test:
	python3 $(MODEL_SCRIPT) --self-test

# a wrong expected answer must make the self-test fail
model_self_test_fails:
	@if python3 $(MODEL_SCRIPT) --self-test --break-check "read before the write" > /dev/null; then \
	  echo "model_self_test_fails: FAIL, the self-test passed a wrong answer"; exit 1; \
	else \
	  echo "model_self_test_fails: pass, the self-test caught a wrong answer"; \
	fi
