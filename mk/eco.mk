# Patched sources of an ECO level

.PHONY: eco-sources

ifneq ($(ECO),)
ECO_COPIED := rtl tb tests model sim design.json
ECO_COPY_STAMP := $(ECO_SRC)/design.json
ECO_COPY_INPUTS = $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort) $(ECO_PATCHES) mk/eco.mk

eco-sources: $(ECO_COPY_STAMP)

# Hash the block's sources and the patches
$(ECO_SRC).sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPY_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: sources of $(ECO) changed"; fi

# Copy the sources and apply the patches in order
# A patch that does not apply whole stops the build, so a copy is never half patched.
$(ECO_COPY_STAMP): $(ECO_SRC).sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: FAIL, rejected hunks in $(ECO_SRC)"; exit 1; fi
	touch $@
endif
