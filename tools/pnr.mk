# Place-and-route tool; it runs the OpenROAD scripts of flow/
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Hold repair without padding at ends that already meet the margin
PNR_HOLD_REPAIR_OPTIONS := -hold_missed_only
export PNR_HOLD_REPAIR_OPTIONS
