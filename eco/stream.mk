# The ECO streams' SRAM pin metal: 44 nm, the least length of an M4 shape
ECO_PIN_LENGTH := --pin-length 0.044
