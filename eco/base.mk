# The ECO's base: the released layout, which the flow of this checkout
# builds, and whose final DEF eco/base_def.sha256 holds

BASE_FLOW := $(FLOW_DIR)
BASE_NETLIST := $(NETLIST)
BASE_DEF := $(FINAL_DEF)
BASE_DB := $(FLOW_DIR)/$(TOP).odb
BASE_GDS := $(FLOW_DIR)/$(TOP).gds
BASE_VIEWS := $(VIEWS_DIR)
BASE_CHAINS := $(SCAN_CHAIN_FILE)

.PHONY: base
base: gds
	@eco/base_check.sh $(BASE_DEF) eco/base_def.sha256
