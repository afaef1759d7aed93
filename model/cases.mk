# the bench's cases at the list size of SLOTS
.PHONY: cases check-cases

cases:
	$(PYTHON) model/make_cases.py --slots $(SLOTS)

check-cases:
	$(PYTHON) model/make_cases.py --check --slots $(SLOTS)
