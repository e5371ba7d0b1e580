+test=config -> +test=config,quantum_clamp
