# ECO 1 on the derivative: the first-error CTU register, on the signed-off layout of kernite_rqt_8k
include flow/config/kernite_rqt_8k.mk
ECO_BASE := kernite_rqt_8k
BASE_BUILD_DIR := $(BUILD_DIR)
BUILD_DIR := build/flow_8k_eco1
CHECK_DIR := build/checks_8k_eco1
DESIGN := designs/kernite_rqt_8k_eco1.json
