FORMAL_DIR ?= $(CURDIR)/build/formal

.PHONY: formal
formal:
	mkdir -p $(FORMAL_DIR)
	cd formal && sby -f -d $(FORMAL_DIR)/cmb_scheduler cmb_scheduler.sby
