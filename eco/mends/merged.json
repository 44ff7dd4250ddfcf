{
 "reason": "The drift words hold the sign of bit 23 in bits 31:24, and the prediction formed from them holds its sign in bits 31:25. Synthesis keeps one register for each group of equal bits, and the start keeps every bit as a register of its own. Those registers stay in place, each with the same data as the register that synthesis kept.",
 "registers": {
  "u_tracker/drift_latest[24]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[25]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[26]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[27]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[28]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[29]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[30]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_latest[31]$_DFF_PN0_": "u_tracker/drift_latest[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[24]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[25]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[26]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[27]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[28]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[29]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[30]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/drift_earlier[31]$_DFF_PN0_": "u_tracker/drift_earlier[23]$_DFF_PN0_",
  "u_tracker/prediction[25]$_DFF_PN0_": "u_tracker/prediction[30]$_DFF_PN0_",
  "u_tracker/prediction[26]$_DFF_PN0_": "u_tracker/prediction[30]$_DFF_PN0_",
  "u_tracker/prediction[27]$_DFF_PN0_": "u_tracker/prediction[30]$_DFF_PN0_",
  "u_tracker/prediction[28]$_DFF_PN0_": "u_tracker/prediction[30]$_DFF_PN0_",
  "u_tracker/prediction[29]$_DFF_PN0_": "u_tracker/prediction[30]$_DFF_PN0_",
  "u_tracker/prediction[31]$_DFF_PN0_": "u_tracker/prediction[30]$_DFF_PN0_"
 }
}