s/"target_ns": 1.111/"target_ns": 1.25/
