c5418d6984a1b37bb497d34a95d43355
