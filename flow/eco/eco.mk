# Release 1.4's layout, the metal-only ECO of release 1.3, rebuilt by its own commit's make eco. The
# chip top is built around its pins and outline, and the sign-off holds the layout to them.

RELEASED_BUILD ?= build/release_1_4
RELEASED_COMMIT ?= 08e5f8bf28ecda37c2a1aa6e86efebbfa7d2de3f
RELEASED_DEF_SHA256 ?= 0996c026fe6422884d45f8263e2ece71cb8a80ef4fd09da045e398bf54b9a239
# Its release run built it at this thread count, which its DEF depends on
RELEASED_THREADS := 8
RELEASED_SOURCE := $(RELEASED_BUILD)/source
RELEASED_DEF := $(RELEASED_SOURCE)/build/eco/final/resolver.def

.PHONY: eco

# That commit's make eco rebuilds release 1.3 from its own commit and patches it, so it reads this
# repository's history. Variables from this make's command line are not passed on.
eco: $(RELEASED_DEF)
$(RELEASED_BUILD)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(RELEASED_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RELEASED_DEF): $(RELEASED_BUILD)/commit.txt
	rm -rf $(RELEASED_SOURCE)
	mkdir -p $(RELEASED_SOURCE)
	git archive $(RELEASED_COMMIT) | tar -x -C $(RELEASED_SOURCE)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$$(git rev-parse --absolute-git-dir) \
	    $(MAKE) --no-print-directory -C $(RELEASED_SOURCE) eco TOOL_THREADS=$(RELEASED_THREADS) \
	    > $(RELEASED_BUILD)/eco.log 2>&1 || { tail -20 $(RELEASED_BUILD)/eco.log; exit 1; }
	echo "$(RELEASED_DEF_SHA256)  $@" | sha256sum -c

# The same DEF without its 256x128 staging macros, the start of the derivative's frozen check, whose
# views lack that macro; the check compares pins and outline alone
RELEASED_W256_START := $(RELEASED_BUILD)/w256_start.def
RELEASED_LEFS := $(ASAP7_LEFS)/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL,$(ASAP7_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_LEFS)/$(macro).lef) \
    views/thermal_voltage_sensor.lef
.PHONY: eco-w256-start
eco-w256-start: $(RELEASED_W256_START)
$(RELEASED_W256_START): $(RELEASED_DEF) flow/eco/drop_macros.tcl
	DROP_LEFS="$(RELEASED_LEFS)" DROP_DEF=$(RELEASED_DEF) DROP_MASTERS=fakeram_256x128 DROP_OUTPUT=$@.new \
	    $(PLACE_ROUTE) flow/eco/drop_macros.tcl > $(RELEASED_BUILD)/w256_start.log 2>&1 \
	    || { tail -5 $(RELEASED_BUILD)/w256_start.log; exit 1; }
	mv $@.new $@
