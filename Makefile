PYTHON ?= /usr/bin/python3
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: test unit ci faults core-small-tool core-tool

test: unit

unit:
	$(PYTHON) -m pytest -q tests/unit
	$(PYTHON) tools/judge/test_judge.py

include tests/cases/core/Makefile.inc
include tests/cases/l2/Makefile.inc
include tests/cases/tool.mk

# The flow's own makefile is not safe in parallel, so the block is built first. Then the unit
# tests, the faults, the start's judge and the tool run side by side.
ci:
	$(MAKE) core-small-start
	$(MAKE) -j5 unit faults core-small-bars

faults:
	$(PYTHON) tools/faults/plant.py --table tests/faults/table.csv
