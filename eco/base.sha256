a0dfd5570fe146d28ed28a6a631a46bbd870bfb8d705c34e2479fc9d34a81ed4  build/layout/final.def
523240a60f4e5438b170a3003926de2b776ccba21fb0286051686d1fe4bb5388  build/layout/final.v
