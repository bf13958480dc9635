.PHONY: tree-growth

# CLOCK TREE GROWTH
# The study of runs/tree_growth_1_3 on a build of its own: TREE_BUILD names
# the build's flow folder and TREE_OUT the folder for the logs.
TREE_BUILD ?= $(BUILD)
TREE_OUT ?= $(BUILD)/tree_growth

tree-growth:
	THREADS=4 scripts/tree_growth.sh $(TREE_BUILD) $(TREE_OUT)
