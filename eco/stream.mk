# SRAM pin metal at the least M4 shape length
ECO_PIN_LENGTH := --pin-length 0.044
