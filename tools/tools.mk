# synthesis script and its arguments
SYNTH_RUN = gatesyn tools/synth.tcl

# a small patch mapped onto the spare cells' masters alone
MAP_RUN = gatesyn tools/map_spares.tcl

# one layout stage, a Tcl script of OpenROAD commands
PNR_RUN = laypnr -exit

# picture from the open GUI build
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# the layout tool's own commands, as procs that the layout stages source
FLOW_HOOKS = tools/hooks.tcl

# commands that the flow and its checks call
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck openroad
