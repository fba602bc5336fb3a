ec5ab7caf51a6a136cda841c827e1ceacd001b73a59fa1cb4b20e0b2126280e9  release 1.1 final.def (make synth flow-final THREADS=8, commit da8480e)
