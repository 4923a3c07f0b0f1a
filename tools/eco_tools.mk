# Tools of the functional ECO steps

# place and route: the flow's hooks and the ECO's own repair options
export TXS_ECO_HOOKS = tools/laypnr_eco_hooks.tcl
