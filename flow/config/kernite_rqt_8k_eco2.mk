# ECO 2 on the production base: ERROR bit 3, made on the metal masks alone with the base's spare cells
include flow/config/kernite_rqt_8k_spares.mk
ECO_BASE := kernite_rqt_8k_spares
ECO_FLOW := eco2
PATCHED :=
BASE_BUILD_DIR := $(BUILD_DIR)
BUILD_DIR := build/flow_8k_eco2
CHECK_DIR := build/checks_8k_eco2
DESIGN := designs/kernite_rqt_8k_eco2.json
VIEW_CELL := kernite_rqt_8k_eco2
# the abstract equals the base's apart from its name
SAME_ABSTRACT := build/flow_8k_spares/views/kernite_rqt_8k_spares.lef
