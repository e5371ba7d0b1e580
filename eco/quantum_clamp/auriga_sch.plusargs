+test=config,class_sets -> +test=config,class_sets,quantum_clamp
