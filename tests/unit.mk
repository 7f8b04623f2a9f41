# unit targets
