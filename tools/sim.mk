SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS)
