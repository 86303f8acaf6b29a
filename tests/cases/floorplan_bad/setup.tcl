source $::env(LEVEL_SETUP)
set signal_layers met1-met5
