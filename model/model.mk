# reference model tests and the generated test cases

MODEL_CASES := $(BUILD)/model/cases

.PHONY: model model-cases

model:
	@if python3 -c "import pytest" 2>/dev/null; then \
		python3 -m pytest -q model; \
	else \
		python3 model/test_model.py; \
	fi
	rm -rf $(MODEL_CASES)
	python3 model/gen_cases.py $(MODEL_CASES)
	@diff -r -q tests/cases $(MODEL_CASES) || \
		{ echo "tests/cases differs from model/gen_cases.py (make model-cases rewrites it)"; exit 1; }

model-cases:
	python3 model/gen_cases.py tests/cases
