RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: check-reset-x check-reset-x-selftest

check-reset-x:
	scripts/reset_x.sh build/checks/reset_x $(RTL_FILES)

# The check must fail on a design with an output that reset does not reach.
check-reset-x-selftest:
	! scripts/reset_x.sh build/checks/reset_x_bad tests/cases/reset_x/lse_slice_unreset.sv
