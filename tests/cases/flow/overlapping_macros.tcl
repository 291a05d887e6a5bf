set solver_channel -8.0
