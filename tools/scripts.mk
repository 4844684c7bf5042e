# Simulator and power tool commands of the project checks

# RTL runs: {files} is a file list, {top} the bench module and {plusargs} its run-time arguments
SIM_RTL = poppy sim --timescale 1ns/1ps --seed 1 -f {files} --top {top} {plusargs}

# One define of a bench run, {define} as NAME=VALUE, written into the run's file list
SIM_DEFINE = -D{define}

# Netlists run from x with the kit's cell models and their specify blocks off
SIM_NETLIST = poppy sim --timescale 1ns/1ps --seed 1 -nospecify -f {files} --top {top} {plusargs}

# Switching activity of the scope {scope} as SAIF, from {start} ps to the end of the run
SIM_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {start}

# Power analysis runs OpenROAD's Tcl
POWER_TOOL = laypnr -no_splash -exit

# Timing sessions of the view check run OpenROAD's Tcl
TIMING_TOOL = laypnr -no_splash -exit -threads 4
