# Content stamps of committed inputs

STAMPS := build/stamps

.PHONY: stamp-always

# A stage depends on a stamp of its committed inputs rather than on the files.
# The stamp is rewritten, and its date moved, only when their content changes,
# so that a fresh checkout, whose files all carry new dates, redoes nothing
# that it does not change: $(call content_stamp,NAME,FILES)
define content_stamp
$(STAMPS)/$(1): stamp-always
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: inputs of $(1) changed"; fi
endef
