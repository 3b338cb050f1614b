# ============================================================================
# model.mk
# Reference model self-test and corner vectors
# ============================================================================

MODEL_SCRIPT    := model/kvc_model.py
VECTOR_DIR      := tests/cases

.PHONY: vectors model_self_test

# vectors are committed, so a change of the model shows in the diff
vectors: model_self_test
	python3 $(MODEL_SCRIPT) --vectors $(VECTOR_DIR)

model_self_test:
	python3 $(MODEL_SCRIPT) --self-test
