# engine targets
