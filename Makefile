PYTHON ?= /usr/bin/python3
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: test unit ci faults core-small-tool core-tool

test: unit

unit:
	$(PYTHON) -m pytest -q tests/unit

include tests/cases/core/Makefile.inc
include tests/cases/tool.mk

# The flow's own makefile is not safe in parallel, so the block is built first. Then the unit
# tests, the start's judge and the tool run side by side, and the faults reuse the block.
ci:
	$(MAKE) core-small-start
	$(MAKE) -j4 unit core-small-bars
	$(MAKE) faults

faults:
	$(PYTHON) tools/faults/plant.py --table tests/faults/table.csv
