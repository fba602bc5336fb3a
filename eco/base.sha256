4c54a4c3d781f254b0f0edf87177f77a2609ebe76c74c9621a006297d33f8393  release 2.0 final.def (make signoff, commit da76aea)
