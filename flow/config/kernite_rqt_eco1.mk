# ECO 1 on release 1.0: the first-error CTU register, on the signed-off layout of kernite_rqt
include flow/config/kernite_rqt.mk
ECO_BASE := kernite_rqt
BASE_BUILD_DIR := $(BUILD_DIR)
BUILD_DIR := build/flow_eco1
CHECK_DIR := build/checks_eco1
DESIGN := designs/kernite_rqt_eco1.json
