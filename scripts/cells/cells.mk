# ---------------------------------------------------------------------------
# cells.mk    Placed instances counted by kind
# ---------------------------------------------------------------------------

CELLS_DEF     ?= $(PLACE_RESULTS)/6_final.def
CELLS_RENAMED  = $(BUILD)/cells/renamed.def

.PHONY: cells cells-bad

cells:
	python3 scripts/cells/cell_kinds.py $(CELLS_DEF)

# A logic cell under a name that no flow step gives must fail the count
cells-bad:
	mkdir -p $(dir $(CELLS_RENAMED))
	sed -e '0,/^    - _[0-9]*_ /s//    - stray_cell /' -e '/^END COMPONENTS/q' $(CELLS_DEF) > $(CELLS_RENAMED)
	if output=$$(python3 scripts/cells/cell_kinds.py $(CELLS_RENAMED) 2>&1); then \
	  echo "cell_kinds.py passed a renamed cell"; exit 1; \
	elif echo "$$output" | grep -q 'stray_cell'; then \
	  echo "$$output" | grep -B1 'stray_cell'; \
	  echo "cell_kinds.py failed the renamed cell, as it must"; \
	else \
	  echo "$$output"; echo "cell_kinds.py failed for another reason"; exit 1; \
	fi

clean::
	rm -rf $(BUILD)/cells
