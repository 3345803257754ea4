# Release 1.1 (ECO 1): the repeat-limit flag and the revision field, as a
# functional ECO on the routed 1.0 top. The RTL, bench and model patches are
# applied to a copy of the sources, so the 1.0 sources build release 1.0.

ECO1 := build/eco1
ECO1_PATCHES := eco/limit_flag_rtl.patch eco/limit_flag_bench.patch
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f)) design.json

$(ECO1)/stamps/sources.sha: $(ECO1_SOURCES) $(ECO1_PATCHES) eco/design_json.py FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/stamps/sources.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/model $(ECO1)/tests
	mkdir -p $(ECO1)/tests
	cp -r rtl tb model $(ECO1)/
	cp -r tests/cases $(ECO1)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1) -p1 --no-backup-if-mismatch < $$patch; done
	python3 eco/design_json.py design.json $(ECO1) > $@

.PHONY: eco1-sources
eco1-sources: $(ECO1)/design.json
