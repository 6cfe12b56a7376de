# layout tool of the physical flow
LAYOUT_THREADS ?= 8
LAYOUT_TIMEOUT ?= 3600

# $(call layout_run,SCRIPT,LOG)
layout_run = timeout $(LAYOUT_TIMEOUT) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null
