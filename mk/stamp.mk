# content stamps
# A stage depends on build/stamps/NAME.sha, which is rewritten only when the
# content of STAMP_INPUTS_NAME changes, so a fresh checkout with new file dates
# reruns nothing whose inputs are unchanged.
STAMPS := build/stamps

define stamp_recipe
	@mkdir -p $(@D)
	@test -n "$(strip $(STAMP_INPUTS_$*))" || { echo "stamp $*: no inputs listed" >&2; exit 1; }
	@sha256sum $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/%.sha: FORCE
	$(stamp_recipe)

# layout stages, in the layout's own folder
LAYOUT_STAMPS := $(LAYOUT)/stamps
$(LAYOUT_STAMPS)/%.sha: FORCE
	$(stamp_recipe)

.PHONY: FORCE
FORCE:
