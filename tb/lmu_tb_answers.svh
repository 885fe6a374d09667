// Repair cases: answers
