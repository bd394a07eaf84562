# Placement picture and table

PYTHON_EXE ?= python3
PLACEMENT_DEF ?= build/flow/final.def
PLACEMENT_PICTURE ?= doc/placement.png
PLACEMENT_TABLE ?= build/placement/placement.rst

.PHONY: placement-picture placement-table

# Placement picture for the documents
# The script writes its own palette of fewer than 64 colours, which keeps
# the picture small enough to commit.
placement-picture:
	@$(PYTHON_EXE) scripts/placement.py picture $(PLACEMENT_DEF) $(PLACEMENT_PICTURE)

# Boxes of the banks and lanes
placement-table:
	@mkdir -p $(dir $(PLACEMENT_TABLE))
	@$(PYTHON_EXE) scripts/placement.py table $(PLACEMENT_DEF) $(PLACEMENT_TABLE)
