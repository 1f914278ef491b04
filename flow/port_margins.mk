# worst slack at each group of pins of release 2.0, from the endpoint tables of
# its sign-off run, for the integration notes
PORT_MARGINS_RUN ?= $(BUILD)/signoff/tulear_rx_low_power
PORT_MARGINS_DIR := $(BUILD)/port_margins

.PHONY: port-margins test-port-margins

port-margins:
	@mkdir -p $(PORT_MARGINS_DIR)
	python3 scripts/port_margins.py $(PORT_MARGINS_RUN) > $(PORT_MARGINS_DIR)/port_margins.txt; status=$$?; \
		cat $(PORT_MARGINS_DIR)/port_margins.txt; exit $$status

# a missing run and an unread slack line must fail
test-port-margins:
	@mkdir -p $(PORT_MARGINS_DIR)
	! python3 scripts/port_margins.py $(PORT_MARGINS_DIR)/no_run > $(PORT_MARGINS_DIR)/missing.log
	grep -q "^port_margins: error: .*/timing/func/slow_1p08V_125C/sta.tsv does not exist$$" $(PORT_MARGINS_DIR)/missing.log
	! python3 scripts/port_margins.py tests/port_margins/bad_line > $(PORT_MARGINS_DIR)/bad_line.log
	grep -q "^port_margins: error: .*sta.tsv:1: slack 'n/a' is not a number$$" $(PORT_MARGINS_DIR)/bad_line.log
