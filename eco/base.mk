# Release 1.4's layout, rebuilt from its own commit as the ECO's base

# release 1.4 (tag v1.4), named by its hash, since a clone may have no tags
BASE_COMMIT := c5c4303542f804e05729c87cef1fd54b582e2554
BASE_DIR ?= $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_STAMP := $(BASE_DIR)/commit
BASE_EXPORT := $(BASE_DIR)/export

# what the ECO reads from the base
BASE_FLOW := $(BASE_SRC)/build/flow
BASE_NETLIST := $(BASE_SRC)/build/synth/$(TOP).v
BASE_DEF := $(BASE_FLOW)/$(TOP).def
BASE_DB := $(BASE_FLOW)/$(TOP).odb
BASE_GDS := $(BASE_FLOW)/$(TOP).gds
BASE_SPEF := $(BASE_FLOW)/eco.slow.spef $(BASE_FLOW)/eco.fast.spef
BASE_VIEWS := $(BASE_FLOW)/views
BASE_CHAINS := $(BASE_FLOW)/scan_chains.txt
BASE_POWER_SOURCES := $(BASE_FLOW)/power_sources.toml
BASE_SPARES := $(BASE_FLOW)/reports/spares.rpt
BASE_FILES := $(BASE_NETLIST) $(BASE_DEF) $(BASE_DB) $(BASE_GDS) $(BASE_SPEF) $(BASE_CHAINS) \
  $(BASE_POWER_SOURCES) $(BASE_SPARES) $(MACROS:%=$(BASE_VIEWS)/%.lib) $(MACROS:%=$(BASE_VIEWS)/%.lef)

# The released DEF was reproduced at 8 threads, so the count is pinned here
# whatever THREADS the calling make was given.
BASE_THREADS := 8

# The inner make must see only the commit's own settings. Variables from our
# command line would reach it through MAKEFLAGS and the environment, and the
# synthesis script also reads NUM_TAPS and COUNT_UNITS from the environment.
base_make = env -u MAKEFLAGS -u MFLAGS -u GNUMAKEFLAGS -u NUM_TAPS -u COUNT_UNITS \
  $(strip $(foreach v,$(.VARIABLES),$(if $(filter command line,$(origin $(v))),-u $(v)))) \
  make --no-print-directory -C $(BASE_SRC) THREADS=$(BASE_THREADS)

.PHONY: base base-source base-pdn
base: base-source
	$(base_make) gds
	@status=0; for file in $(BASE_FILES); do \
	  test -s $$file || { echo "base: $$file is missing or empty"; status=1; }; done; exit $$status
	@eco/base_check.sh $(BASE_DEF) eco/base_def.sha256

# the base's power grid alone, whose feed points the sign-off runs of the
# RTL read while the rest of the base is built
base-pdn: base-source
	$(base_make) pdn

# The tree is unpacked beside src, and only files whose content differs are
# copied into it. Unchanged files keep their dates, because the inner make
# still goes by date for flow/gds.py, the clock report script and the
# pending list.
base-source:
	@test "$$(cat $(BASE_STAMP) 2>/dev/null)" = $(BASE_COMMIT) || $(base_export)

base_export = { \
  git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { \
    echo "base: commit $(BASE_COMMIT) (release 1.4) is not in this clone"; \
    if test "$$(git rev-parse --is-shallow-repository 2>/dev/null)" = true; then \
      echo "base: the clone is shallow, so fetch its history (git fetch --unshallow)"; fi; \
    exit 1; }; \
  echo "base: exporting $(BASE_COMMIT) to $(BASE_SRC)"; \
  rm -rf $(BASE_EXPORT) && mkdir -p $(BASE_EXPORT) $(BASE_SRC) && \
  git archive $(BASE_COMMIT) | tar -x -m -C $(BASE_EXPORT) && test -s $(BASE_EXPORT)/Makefile && \
  (cd $(BASE_EXPORT) && find . -type f) | while read -r file; do \
    test -e $(BASE_SRC)/$$file && known=yes || known=; \
    cmp -s $(BASE_EXPORT)/$$file $(BASE_SRC)/$$file || { \
      mkdir -p $$(dirname $(BASE_SRC)/$$file) && cp $(BASE_EXPORT)/$$file $(BASE_SRC)/$$file || exit 1; \
      test -z "$$known" || echo "base: changed $$file"; }; \
  done && \
  (cd $(BASE_SRC) && find . -path ./build -prune -o -type f -print) | while read -r file; do \
    test -e $(BASE_EXPORT)/$$file || { rm $(BASE_SRC)/$$file && echo "base: removed $$file"; }; \
  done && \
  rm -rf $(BASE_EXPORT) && echo $(BASE_COMMIT) > $(BASE_STAMP); }
