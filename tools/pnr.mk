# Place-and-route tool; it runs the OpenROAD scripts of flow/
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
