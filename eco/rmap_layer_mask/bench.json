{
  "inc": ["tb/"],
  "plusargs": [
    "+test=workload +seed=1",
    "+test=random +seed=1 +then=layer_single",
    "+test=random +seed=2 +then=layer_change",
    "+test=corners +seed=3",
    "+test=sparse +seed=4 +then=layer_single",
    "+test=registers +seed=5 +then=layer_registers",
    "+test=ring_errors +seed=6",
    "+test=core_reset +seed=7 +then=layer_core_reset",
    "+test=core_reset +seed=17",
    "+test=ring_reset +seed=8",
    "+test=ring_reset +seed=18 +then=layer_ring_reset",
    "+test=run_change +seed=9 +then=layer_change"
  ]
}
