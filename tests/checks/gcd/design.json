{"top": "gcd", "files": ["rtl/gcd.v"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 5.0, "target_ns": 5.0}],
 "reset": {"port": "reset", "active": "high", "sync": true},
 "bench": {"top": "gcd_tb", "files": ["tb/gcd_tb.sv"], "inc": [], "data": [], "seconds": 20,
           "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
 "spec": null, "model": null, "macros": [], "platform": "ihp-sg13g2",
 "flow": {"config": null, "sdc": ["flow/gcd.sdc"]},
 "goal": {"figure": null, "claimed": null}, "lineage": {"kind": "own", "documents": []}}
