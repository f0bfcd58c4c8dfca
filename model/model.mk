# Bit-exact model and test cases

CASES_OUT := $(BUILD)/cases

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) -B model/gen_cases.py --out tests/cases

# The committed cases must be exactly what the generator writes now
cases-check:
	rm -rf $(CASES_OUT)
	mkdir -p $(CASES_OUT)
	$(PYTHON) -B model/gen_cases.py --out $(CASES_OUT)
	diff -r --exclude=README.rst --exclude=GENERATED tests/cases $(CASES_OUT)

model-test:
	$(PYTHON) -B model/test_caprx_model.py
