# Place and route: the router's command line
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
