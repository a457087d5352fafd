# symmetric LLR rounding, applied to a copy of the frozen sources
ECO_LLR := eco/llr_rounding
ECO_LLR_WORK := build/eco/llr_rounding
ECO_LLR_SOURCE := $(ECO_LLR_WORK)/src
ECO_LLR_PATCHES := $(ECO_LLR)/design.patch $(wildcard $(ECO_LLR)/bench.patch)
ECO_LLR_INPUTS = $(ECO_LLR)/rules.mk $(ECO_LLR_PATCHES) design.json \
	$(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-llr-source
eco-llr-source: $(ECO_LLR_SOURCE)/design.json

# The sum is rewritten only when an input's content changes, and a bench patch that appears or
# goes away changes the list, so dates alone never rebuild the copy.
$(ECO_LLR_WORK)/source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LLR_INPUTS) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# paths of the copy's design.json, the specification aside
ECO_LLR_PATHS := def into: map($$copy + "/" + .); .files |= into | .inc |= into \
	| .bench.files |= into | .bench.inc |= into | .bench.data |= into | .model = $$copy + "/" + .model

# The old copy is removed first and the new one is renamed into place only when complete, so that
# a patch that does not apply leaves no design.json for a sign-off run to read.
$(ECO_LLR_SOURCE)/design.json: $(ECO_LLR_WORK)/source.sum
	rm -rf $(ECO_LLR_SOURCE) $(ECO_LLR_SOURCE).new
	mkdir -p $(ECO_LLR_SOURCE).new
	cp -r rtl tb model tests design.json $(ECO_LLR_SOURCE).new/
	find $(ECO_LLR_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +

	for file in $(ECO_LLR_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_LLR_SOURCE).new -i $(CURDIR)/$$file \
			|| { echo "ERROR: $$file does not apply to the frozen sources"; exit 1; }; \
	done

	cd $(ECO_LLR_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py | tail -n 1
	cd $(ECO_LLR_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/gen_vectors.py

	jq --arg copy $(ECO_LLR_SOURCE) '$(ECO_LLR_PATHS)' $(ECO_LLR_SOURCE).new/design.json > $(ECO_LLR_SOURCE).new/design.json.tmp
	mv $(ECO_LLR_SOURCE).new/design.json.tmp $(ECO_LLR_SOURCE).new/design.json
	mv $(ECO_LLR_SOURCE).new $(ECO_LLR_SOURCE)

# The patched RTL has a sum of its own, which the copy's synthesis follows, so that a change to the
# bench, the model or the test cases rebuilds the copy and not the database.
$(ECO_LLR_WORK)/rtl.sum: $(ECO_LLR_SOURCE)/design.json FORCE
	@cd $(ECO_LLR_SOURCE) && sha256sum rtl/*.v > $(CURDIR)/$@.$$$$ \
		&& if cmp -s $(CURDIR)/$@.$$$$ $(CURDIR)/$@; then rm $(CURDIR)/$@.$$$$; else mv $(CURDIR)/$@.$$$$ $(CURDIR)/$@; fi

include $(ECO_LLR)/database.mk
