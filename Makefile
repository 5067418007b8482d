BUILD ?= build
FLOW_THREADS ?= 4
export FLOW_THREADS

.DELETE_ON_ERROR:
.PHONY: all FORCE
all: lane

FORCE:

# CONTENT STAMPS
# A stamp lists the checksums of a stage's inputs and its settings, and is rewritten only when
# they change. A fresh checkout over an old build tree then reruns only the stages whose inputs
# differ in content, whatever their timestamps.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

include flow/lane.mk
include flow/top.mk
