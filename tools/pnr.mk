# PLACE AND ROUTE
# laypnr runs the layout stages of flow/ as OpenROAD scripts.
PNR ?= laypnr -no_splash -exit -threads $(LAYOUT_THREADS)
PNR_LOG ?= -log
