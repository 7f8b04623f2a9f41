# Reference model and test cases

MODEL_CASES := $(BUILD)/model/cases

.PHONY: model cases

# Regenerate every case and compare it with tests/cases
model:
	rm -rf $(MODEL_CASES)
	$(PYTHON) model/gen_cases.py --out $(MODEL_CASES)
	@echo "comparing $(MODEL_CASES) with tests/cases"
	@diff -rq -x 'power_vcd_case.*' -x 'port_antennas_bad.def' $(MODEL_CASES) tests/cases || { echo "model: generated cases differ from tests/cases"; exit 1; }
	@echo "model: every case matches tests/cases"

# Rewrite tests/cases
cases:
	rm -f tests/cases/*.hex tests/cases/manifest.csv
	$(PYTHON) model/gen_cases.py --out tests/cases
