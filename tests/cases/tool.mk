TOOL_SOURCES := bin trefoil
TOOL_PYTHON ?= python3

# $(1) block (core or core-small), $(2) flow size, $(3) build folder, $(4) signoff configuration
define tool_block
$(1)_FINISH := $(3)/finish
$(1)_RESULTS_DIR := $(3)/results/ihp-sg13g2/core

.PHONY: $(1)-tool $(1)-tool-finish $(1)-tool-judge $(1)-tool-replay

$(1)-tool-finish: $(1)-start
	$(TOOL_PYTHON) tests/cases/core/flow/stage.py --name $(1)-tool-finish --stamp $$($(1)_FINISH)/stage.json \
	  --after $$($(1)_RESULTS_DIR)/start/stage.json --tools openroad,klayout \
	  $$(addprefix --input ,$(TOOL_SOURCES) tests/cases/core/$(1).trefoil.toml tests/cases/core/flow/func.sdc \
	    tests/cases/core/flow/test.sdc) \
	  --output $$($(1)_FINISH)/report.json \
	  -- tests/cases/tool/finish.sh tests/cases/core/$(1).trefoil.toml $$($(1)_FINISH)

$(1)-tool-judge: $(1)-tool-finish $(1)-judge-start
	env -u MAKEFLAGS -u MFLAGS tests/cases/tool/stream.sh $(2) finished $$($(1)_FINISH)/$(1).odb $$($(1)_FINISH)/$(1).frontend_fill.gds
	tools/judge/run.sh $(4) $(3)/judge/finished $$($(1)_RESULTS_DIR)/finished/6_final.odb \
	  $$($(1)_RESULTS_DIR)/finished/6_final.gds
	$(TOOL_PYTHON) tools/judge/compare.py $(3)/judge/start/endpoints.tsv $(3)/judge/finished/endpoints.tsv \
	  > $(3)/judge/finished/compare.txt

$(1)-tool-replay: $(1)-tool-finish
	bin/trefoil replay tests/cases/core/$(1).trefoil.toml $$($(1)_FINISH)/changes.jsonl --output $(3)/replay
	$(TOOL_PYTHON) tools/same_block.py $$($(1)_FINISH)/report.json $(3)/replay/replay.json

$(1)-tool: $(1)-tool-judge $(1)-tool-replay
endef

$(eval $(call tool_block,core-small,small,build/core-small,signoff/core-small.toml))
$(eval $(call tool_block,core,full,build/core,signoff/core.toml))

# acceptance bars of a finished block against the known issues of the README
core-small-bars: core-small-tool
	$(TOOL_PYTHON) tools/bars.py --block core-small --start build/core-small/judge/start \
	  --finished build/core-small/judge/finished --report build/core-small/finish/report.json \
	  --replay build/core-small/replay/replay.json --known README.md --out build/core-small/judge/bars.json \
	  > build/core-small/judge/bars.md; status=$$?; cat build/core-small/judge/bars.md; exit $$status

core-bars: core-tool core-judge-baseline
	$(TOOL_PYTHON) tools/bars.py --block core --start build/core/judge/start --baseline build/core/judge/baseline \
	  --finished build/core/judge/finished --report build/core/finish/report.json \
	  --replay build/core/replay/replay.json --known README.md --out build/core/judge/bars.json \
	  > build/core/judge/bars.md; status=$$?; cat build/core/judge/bars.md; exit $$status
