{
  "inc": ["tb/"],
  "plusargs": [
    "+test=workload +seed=1",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=corners +seed=3 +then=eta_range",
    "+test=sparse +seed=4 +then=eta_rejected",
    "+test=registers +seed=5",
    "+test=ring_errors +seed=6 +then=eta_status",
    "+test=core_reset +seed=7 +then=eta_resets",
    "+test=core_reset +seed=17",
    "+test=ring_reset +seed=8",
    "+test=ring_reset +seed=18 +then=eta_resets",
    "+test=run_change +seed=9 +then=eta_status"
  ]
}
