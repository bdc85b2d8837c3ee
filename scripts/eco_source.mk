# release 1.1 function change, applied to a copy of the sources
ECO_PATCH := eco/error_queue.patch
ECO_FOLDERS := rtl model tb doc tests designs
# the flow settings and constraints that the design descriptions name, copied as they are
ECO_FLOW_FILES := flow/rsi_port/config.mk flow/marten_rsi/config.mk constraints/rsi_port.sdc constraints/marten_rsi.sdc
ECO_COPY := build/eco/source
ECO_EDIT := build/eco/edit
ECO_CASES := build/eco/cases

.PHONY: eco-source eco-edit eco-patch

# The copy is made again on every call, so a change of the patch or of any copied file is
# always taken, whatever the dates. Patch runs without fuzz, so that a hunk whose context has
# moved fails as a reject instead of landing near its place.
eco-source:
	rm -rf $(ECO_COPY) $(ECO_CASES)
	mkdir -p $(ECO_COPY)
	cp -r $(ECO_FOLDERS) $(ECO_COPY)/
	cp --parents $(ECO_FLOW_FILES) $(ECO_COPY)/
	find $(ECO_COPY) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(ECO_COPY) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH)

# cases from the patched model, compared with any that the patch carries
	if grep -q '^+++ b/model/' $(ECO_PATCH); then \
		python3 $(ECO_COPY)/model/gen_cases.py --out $(ECO_CASES) && \
		if grep -q '^+++ b/tests/cases/' $(ECO_PATCH); then diff -r -q $(ECO_COPY)/tests/cases $(ECO_CASES); fi && \
		rm -rf $(ECO_COPY)/tests/cases && mv $(ECO_CASES) $(ECO_COPY)/tests/cases; \
	fi
	find $(ECO_COPY) -name __pycache__ -prune -exec rm -rf {} +

	python3 scripts/eco_designs.py $(ECO_COPY) rsi_port marten_rsi

# an editable copy with the patch applied, kept out of the tree
eco-edit:
	test ! -e $(ECO_EDIT)
	mkdir -p $(ECO_EDIT)
	cp -r $(ECO_FOLDERS) $(ECO_EDIT)/
	find $(ECO_EDIT) -name __pycache__ -prune -exec rm -rf {} +
	if [ -s $(ECO_PATCH) ]; then patch -p1 -d $(ECO_EDIT) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH); fi

# the patch, written from the edited copy against the tree
eco-patch:
	test -d $(ECO_EDIT)
	rm -rf build/eco/diff
	mkdir -p build/eco/diff
	ln -s $(CURDIR) build/eco/diff/a
	ln -s $(abspath $(ECO_EDIT)) build/eco/diff/b
	set -o pipefail; { echo "Release 1.1: error frames take CONTROL.MISS_QUEUE. Written by make eco-patch from an"; \
	  echo "edited copy (make eco-edit); apply with patch -p1 from the checkout's root."; \
	  echo; \
	  cd build/eco/diff && for folder in $(ECO_FOLDERS); do \
		diff -ruN -x __pycache__ a/$$folder b/$$folder; test $$? -le 1 || exit 2; \
	  done | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/'; } > $(ECO_PATCH).new
	mv $(ECO_PATCH).new $(ECO_PATCH)
