# ----------------------------------------------------------------
# model.mk    Reference model checks and test vectors
# ----------------------------------------------------------------

MODEL_BUILD := build/model
MODEL_ENV   := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: model cases

# The vectors are regenerated and compared, so the committed ones must come from the generator
model:
	$(MODEL_ENV) python3 model/test_model.py
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) python3 model/gen_cases.py $(MODEL_BUILD)/cases
	diff -r -q tests/cases $(MODEL_BUILD)/cases
	@echo "model: committed cases match the generator"

cases:
	rm -f tests/cases/*.hex
	$(MODEL_ENV) python3 model/gen_cases.py tests/cases
