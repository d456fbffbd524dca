cd . && obj/bench +verilator+seed+1 +test=workload +period_ns=8.695 +so_counts=counts.txt +so_from_ns=34645.0 +so_to_ns=434645.0
