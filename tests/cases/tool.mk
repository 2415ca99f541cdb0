TOOL_SOURCES := bin trefoil
TOOL_PYTHON ?= python3
CORE_SDC := tests/cases/core/flow/func.sdc tests/cases/core/flow/test.sdc tests/cases/core/flow/core.sdc
L2_SDC := tests/cases/l2/flow/func.sdc tests/cases/l2/flow/test.sdc tests/cases/l2/flow/l2.sdc

# $(1) block, $(2) flow size for stream.sh, $(3) build folder, $(4) signoff configuration, $(5) settings,
# $(6) the flow's design folder, $(7) SDC files, $(8) extra arguments of finish, $(9) extra prerequisites
define tool_block
$(1)_FINISH := $(3)/finish
$(1)_RESULTS_DIR := $(3)/results/ihp-sg13g2/$(6)

.PHONY: $(1)-tool $(1)-tool-finish $(1)-tool-judge $(1)-tool-replay $(1)-tool-correlate

$(1)-tool-finish: $(1)-start $(9)
	$(TOOL_PYTHON) tests/cases/core/flow/stage.py --name $(1)-tool-finish --stamp $$($(1)_FINISH)/stage.json \
	  --after $$($(1)_RESULTS_DIR)/start/stage.json --tools openroad,klayout \
	  $$(addprefix --input ,$(TOOL_SOURCES) $(5) $(7) $(lastword $(8))) \
	  --output $$($(1)_FINISH)/report.json \
	  -- tests/cases/tool/finish.sh $(5) $$($(1)_FINISH) $(8)

$(1)-tool-judge: $(1)-tool-finish $(1)-judge-start
	env -u MAKEFLAGS -u MFLAGS tests/cases/tool/stream.sh $(2) finished $$($(1)_FINISH)/$(1).odb $$($(1)_FINISH)/$(1).frontend_fill.gds
	tools/judge/run.sh --paths $$($(1)_JUDGE_PATHS) $(4) $(3)/judge/finished $$($(1)_RESULTS_DIR)/finished/6_final.odb \
	  $$($(1)_RESULTS_DIR)/finished/6_final.gds
	$(TOOL_PYTHON) tools/judge/compare.py $(3)/judge/start/endpoints.tsv $(3)/judge/finished/endpoints.tsv \
	  > $(3)/judge/finished/compare.txt

$(1)-tool-replay: $(1)-tool-finish
	bin/trefoil replay $(5) $$($(1)_FINISH)/changes.jsonl --output $(3)/replay
	$(TOOL_PYTHON) tools/same_block.py $$($(1)_FINISH)/report.json $(3)/replay/replay.json

# the tool's timing workers against the judge's sessions, endpoint by endpoint, on the start and the finished block
$(1)-tool-correlate: $(1)-tool-judge
	for result in start finished; do \
	  mkdir -p $(3)/correlate/$$$$result; \
	  openroad -python -no_splash -exit tools/probes/timing/correlate.py $(5) $(3)/judge/$$$$result/signoff/timing \
	    $(3)/correlate/$$$$result --corner slow=slow_1p08V_125C --corner fast=fast_1p32V_m40C \
	    $$$$([ $$$$result = finished ] && echo --odb $$($(1)_RESULTS_DIR)/finished/6_final.odb) \
	    > $(3)/correlate/$$$$result/correlate.log 2>&1; status=$$$$?; tail -n 6 $(3)/correlate/$$$$result/correlate.log; \
	  [ $$$$status = 0 ] || exit 1; \
	done

$(1)-tool: $(1)-tool-judge $(1)-tool-replay $(1)-tool-correlate
endef

$(eval $(call tool_block,core-small,small,build/core-small,signoff/core-small.toml,tests/cases/core/core-small.trefoil.toml,core,$(CORE_SDC)))
$(eval $(call tool_block,core,full,build/core,signoff/core.toml,tests/cases/core/core.trefoil.toml,core,$(CORE_SDC)))
$(eval $(call tool_block,l2,l2,build/l2,signoff/l2.toml,tests/cases/l2/l2.trefoil.toml,l2,$(L2_SDC)))
# the core's netlist drop, finished with the released core's change list replayed first
$(eval $(call tool_block,core-drop,drop,build/core-drop,signoff/core-drop.toml,tests/cases/core/core-drop.trefoil.toml,core,$(CORE_SDC),--replay build/core/finish/changes.jsonl,core-tool-finish))

# acceptance bars of a finished block against the known issues of the README
# $(1) block, $(2) build folder, $(3) with a judged baseline (yes or empty)
define block_bars
.PHONY: $(1)-bars
$(1)-bars: $(1)-tool $(if $(3),$(1)-judge-baseline)
	$(TOOL_PYTHON) tools/bars.py --block $(1) --start $(2)/judge/start $(if $(3),--baseline $(2)/judge/baseline) \
	  --finished $(2)/judge/finished --report $(2)/finish/report.json \
	  --replay $(2)/replay/replay.json --known README.md --out $(2)/judge/bars.json \
	  > $(2)/judge/bars.md; status=$$$$?; cat $(2)/judge/bars.md; exit $$$$status
endef

$(eval $(call block_bars,core-small,build/core-small,))
$(eval $(call block_bars,core,build/core,yes))
$(eval $(call block_bars,l2,build/l2,yes))
$(eval $(call block_bars,core-drop,build/core-drop,yes))
