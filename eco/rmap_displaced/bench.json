{
  "inc": ["tb/"],
  "plusargs": [
    "+test=workload +seed=1",
    "+test=random +seed=1 +then=displaced",
    "+test=random +seed=2 +then=displaced_limits",
    "+test=corners +seed=3 +then=displaced_off",
    "+test=sparse +seed=4",
    "+test=registers +seed=5 +then=displaced_registers",
    "+test=ring_errors +seed=6",
    "+test=core_reset +seed=7 +then=displaced_resets",
    "+test=core_reset +seed=17",
    "+test=ring_reset +seed=8",
    "+test=ring_reset +seed=18 +then=displaced_resets",
    "+test=run_change +seed=9"
  ]
}
