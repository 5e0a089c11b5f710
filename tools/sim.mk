# Four-state simulator used by the unit benches
SIM_RUN := poppy sim
