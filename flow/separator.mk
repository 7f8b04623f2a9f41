# separator targets
