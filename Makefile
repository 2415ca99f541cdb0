PYTHON ?= /usr/bin/python3
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: test unit ci faults core-small-tool core-tool

test: unit

unit:
	$(PYTHON) -m pytest -q tests/unit

include tests/cases/core/Makefile.inc
include tests/cases/tool.mk

ci: unit core-small-bars faults

faults:
	$(PYTHON) tools/faults/plant.py --table tests/faults/table.csv
